#!/usr/bin/env python3
"""Copy of a DEF with the connections of an edit list changed.

Only the NETS section changes: each listed pin leaves its 1.4 net and joins
its new one, a net left without pins goes, and the wiring stays as it was.
The copy is for the spare check's self-test, which reads connections alone.
"""
import re
import sys


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def main():
    layout, edit_list, output = sys.argv[1:4]
    edits = []
    for line in open(edit_list):
        words = line.split("#", 1)[0].split()
        if len(words) == 4:
            edits.append(words)

    lines = open(layout).readlines()
    start = next(i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    statements = []
    current = []
    for line in lines[start + 1:end]:
        current.append(line)
        if line.rstrip().endswith(";"):
            statements.append("".join(current))
            current = []
    names = [re.match(r"\s*-\s+(\S+)", text).group(1).replace("\\", "") for text in statements]
    index = {name: number for number, name in enumerate(names)}

    for instance, pin, before, after in edits:
        connection = f"( {escaped(instance)} {pin} )"
        holders = [number for number, text in enumerate(statements) if connection in text]
        if before == "-":
            if holders and len(re.findall(r"\( \S+ \S+ \)", statements[holders[0]].split("+")[0])) > 1:
                raise SystemExit(f"spare_edit_def: {instance} {pin} is not open")
        elif [names[number] for number in holders] != [before]:
            raise SystemExit(f"spare_edit_def: {instance} {pin} is not on {before}")
        for number in holders:
            statements[number] = statements[number].replace(connection + " ", "", 1).replace(connection, "", 1)
        if after not in index:
            statements.append(f"    - {after} + USE SIGNAL ;\n")
            names.append(after)
            index[after] = len(statements) - 1
        number = index[after]
        head = re.match(r"(\s*-\s+\S+ )", statements[number]).group(1)
        statements[number] = head + connection + " " + statements[number][len(head):]

    kept = [text for text in statements if re.search(r"\( \S+ \S+ \)", text.split("+")[0])]
    with open(output, "w") as out:
        out.writelines(lines[:start])
        out.write(f"NETS {len(kept)} ;\n")
        out.writelines(kept)
        out.writelines(lines[end:])
    print(f"spare_edit_def: {len(edits)} pins moved, {len(statements) - len(kept)} nets left without pins removed")


if __name__ == "__main__":
    main()
