#!/usr/bin/env python3
"""The spare check's test edit list with the nets of one layout filled in.

The list names the base nets in braces: the tie nets of u_spare_2, the
outputs of access_addr[1] and [2] and the data input of read_data[0] of the
control registers. Each is looked up by a pin that it connects in the DEF's
NETS section, and the filled list is written with one "# name net" line for
each, which the self-test reads back. A name that no net or more than one
net connects stops it.
"""
import re
import sys

PINS = {
    "tie_hi": ("u_spare_2.u_tie_hi", "H"),
    "tie_lo": ("u_spare_2.u_tie_lo", "L"),
    "addr_1": (r"u_control.access_addr\[1\]$_DFFE_PP_", "QN"),
    "addr_2": (r"u_control.access_addr\[2\]$_DFFE_PP_", "QN"),
    "next_value": (r"u_control.read_data\[0\]$_DFFE_PP_", "D"),
    "other": (r"u_control.read_data\[0\]$_DFFE_PP_", "QN"),
}


def main():
    layout, template, output = sys.argv[1:4]
    text = open(layout).read()
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = text.find("\nEND NETS", start.end() if start else 0)
    if not start or end < 0:
        sys.exit(f"spare_edit_resolve: no NETS section in {layout}")
    statements = text[start.end():end].split(";")
    found = {}
    for name, (instance, pin) in PINS.items():
        connection = f"( {instance} {pin} )"
        nets = [re.match(r"\s*-\s+(\S+)", s).group(1) for s in statements if connection in s]
        if len(nets) != 1:
            sys.exit(f"spare_edit_resolve: {len(nets)} nets connect {instance} {pin}, not one")
        found[name] = nets[0].replace("\\", "")
    filled = open(template).read()
    for name, net in found.items():
        filled = filled.replace("{" + name + "}", net)
    if re.search(r"\{\w+\}", filled):
        sys.exit("spare_edit_resolve: a name in braces is left in the list")
    with open(output, "w") as handle:
        handle.write(filled)
        for name, net in found.items():
            handle.write(f"# {name} {net}\n")


if __name__ == "__main__":
    main()
