#!/usr/bin/env python3
"""Compare the files of a build with the checksums of a release record."""
import argparse
import hashlib
import os
import re
import struct
import sys

# GDS records that carry the time of writing: BGNLIB and BGNSTR
DATED_RECORDS = {0x0102, 0x0502}


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_content_digest(path):
    """checksum of a GDS with the dates of its library and structures set to zero"""
    data = bytearray(open(path, "rb").read())
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4:
            raise SystemExit(f"{path}: bad GDS record at byte {offset}")
        if kind in DATED_RECORDS:
            data[offset + 4:offset + length] = bytes(length - 4)
        offset += length
        if kind == 0x0400:
            break
    return hashlib.sha256(data).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", help="release record that lists the hand-off checksums")
    parser.add_argument("--require", nargs="+", default=[], help="files that must be compared")
    parser.add_argument("--only", action="store_true", help="compare the required files and no others")
    parser.add_argument("--views", dest="directory", help="folder of the rebuilt views")
    parser.add_argument("--content", help="print the dated-free checksum of this GDS and stop")
    args = parser.parse_args()
    if args.content:
        print(f"    {gds_content_digest(args.content)}  {os.path.basename(args.content)} (dates zeroed)")
        return 0
    if not args.directory or not args.record or not args.require:
        parser.error("--record, --require and --views are required")

    listed = {}
    content = {}
    for line in open(args.record):
        match = re.match(r"^\s+([0-9a-f]{64})\s+(\S+)\s*$", line)
        if match:
            listed[match.group(2)] = match.group(1)
        match = re.match(r"^\s+([0-9a-f]{64})\s+(\S+\.gds) \(dates zeroed\)\s*$", line)
        if match:
            content[match.group(2)] = match.group(1)
    missing = [name for name in args.require if name not in listed]
    if missing:
        print(f"FAIL: the record lists no checksum for {', '.join(missing)}")
        return 1

    failed = 0
    compared = 0
    for name, expected in sorted(listed.items()):
        if args.only and name not in args.require:
            continue
        path = os.path.join(args.directory, name)
        if not os.path.exists(path):
            if name in args.require:
                print(f"FAIL: {name} is missing from {args.directory}")
                failed += 1
            else:
                print(f"not built here: {name}")
            continue
        digest = file_digest(path)
        compared += 1
        if digest == expected:
            print(f"same: {name}")
        elif name in content and gds_content_digest(path) == content[name]:
            print(f"same: {name}, apart from the dates of writing")
        else:
            print(f"FAIL: {name} differs from the record ({digest[:16]}, recorded {expected[:16]})")
            failed += 1
    verdict = "PASS" if not failed else "FAIL"
    print(f"{verdict}: {compared} files compared with the record, {failed} differ or are missing")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
