#!/usr/bin/env python3
"""Hand-off files of a release against a list of their SHA-256 digests

'write' hashes the named files of a package folder into a list, and 'check' hashes them again and
compares each with the list. Most files are hashed byte for byte. Two kinds of file carry the date on
which they were written, and are hashed by what they hold:

  gds-dates   a GDSII stream with the twelve date words of every BGNLIB and BGNSTR record set to
              zero; every other byte of the stream counts
  spef-date   a SPEF file without its one *DATE line in the header; every other line counts

The method of each file is written into the list, so that the check applies the same one.
"""

import argparse
import hashlib
import os
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATE_BODY = 24


class Unreadable(Exception):
    pass


def method_of(name):
    if name.endswith(".gds"):
        return "gds-dates"
    if name.endswith(".spef"):
        return "spef-date"
    return "bytes"


def hash_bytes(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def hash_gds(path):
    # Walk the stream record by record, and hash it with the date words zeroed
    with open(path, "rb") as data:
        stream = bytearray(data.read())
    view = memoryview(stream)
    position = 0
    dated = 0
    ended = False
    while position + 4 <= len(stream):
        length, record = struct.unpack_from(">HB", view, position)
        if length < 4 or position + length > len(stream):
            raise Unreadable(f"record of length {length} at byte {position}")
        if record in (BGNLIB, BGNSTR):
            if length != 4 + DATE_BODY:
                raise Unreadable(f"date record of length {length} at byte {position}")
            stream[position + 4:position + 4 + DATE_BODY] = bytes(DATE_BODY)
            dated += 1
        position += length
        if record == ENDLIB:
            ended = True
            break
    if not ended:
        raise Unreadable("no ENDLIB record")
    if any(stream[position:]):
        raise Unreadable(f"{len(stream) - position} bytes after ENDLIB that are not padding")
    if dated < 2:
        raise Unreadable("no BGNLIB and BGNSTR records")
    view.release()
    return hashlib.sha256(stream).hexdigest()


def hash_spef(path):
    # Hash every line but the header's *DATE line, which must appear once before the name map
    sha = hashlib.sha256()
    dates = 0
    header = True
    with open(path, "rb") as data:
        for line in data:
            if header and line.startswith(b"*DATE "):
                dates += 1
                continue
            if line.startswith((b"*NAME_MAP", b"*PORTS", b"*D_NET")):
                header = False
            sha.update(line)
    if dates != 1:
        raise Unreadable(f"{dates} *DATE lines in the header, where one is expected")
    return sha.hexdigest()


HASHES = {"bytes": hash_bytes, "gds-dates": hash_gds, "spef-date": hash_spef}
XY = 0x10


def plant(args):
    # Write a copy of a GDS with one planted change: every date set to 1 January 2000, or the first
    # coordinate of the first XY record moved by one database unit
    with open(args.source, "rb") as data:
        stream = bytearray(data.read())
    position = 0
    changed = 0
    while position + 4 <= len(stream):
        length, record = struct.unpack_from(">HB", stream, position)
        if length < 4:
            raise Unreadable(f"record of length {length} at byte {position}")
        if args.change == "dates" and record in (BGNLIB, BGNSTR):
            struct.pack_into(">12h", stream, position + 4, *([2000, 1, 1, 0, 0, 0] * 2))
            changed += 1
        elif args.change == "xy" and record == XY:
            (x,) = struct.unpack_from(">i", stream, position + 4)
            struct.pack_into(">i", stream, position + 4, x + 1)
            changed += 1
            break
        if record == ENDLIB:
            break
        position += length
    if not changed:
        raise Unreadable(f"nothing to change in {args.source}")
    with open(args.output, "wb") as data:
        data.write(stream)
    print(f"handoff_list: {args.output} written with {args.change} changed in {changed} records")
    return 0


def read_list(path):
    entries = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 3 or len(fields[0]) != 64 or fields[1] not in HASHES:
                raise Unreadable(f"{path}:{number}: unreadable line: {line}")
            if fields[2] in entries:
                raise Unreadable(f"{path}:{number}: {fields[2]} is listed twice")
            entries[fields[2]] = (fields[0], fields[1])
    if not entries:
        raise Unreadable(f"{path} lists no file")
    return entries


def write(args):
    lines = []
    for name in args.files:
        method = method_of(name)
        lines.append(f"{HASHES[method](os.path.join(args.folder, name))}  {method:<9}  {name}")
    with open(args.output, "w") as listing:
        listing.write(f"# {args.title}\n")
        listing.write("# Written by scripts/handoff_list.py write. Each line: SHA-256, method, file in the\n")
        listing.write("# package folder. bytes: the whole file; gds-dates: the stream with the date words of\n")
        listing.write("# BGNLIB and BGNSTR set to zero; spef-date: the file without its *DATE line.\n")
        listing.write("\n".join(lines) + "\n")
    print(f"handoff_list: {len(lines)} files of {args.folder} written to {args.output}")
    return 0


def check(args):
    entries = read_list(args.list)
    failed = 0
    named = set(args.files) if args.files else set(entries)
    for name in sorted(named - set(entries)):
        print(f"handoff_list: {name}: not in {args.list}")
        failed += 1
    for name in sorted(set(entries) - named):
        print(f"handoff_list: {name}: listed but not part of the package")
        failed += 1
    for name in args.files or sorted(entries):
        if name not in entries:
            continue
        recorded, method = entries[name]
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path):
            print(f"handoff_list: {name}: missing")
            failed += 1
            continue
        found = HASHES[method](path)
        if found == recorded:
            print(f"handoff_list: {name}: equal by {method} ({found[:16]})")
        else:
            print(f"handoff_list: {name}: DIFFERS by {method}, {found[:16]} against the listed {recorded[:16]}")
            failed += 1
    if failed:
        print(f"handoff_list: FAIL, {failed} of {len(named | set(entries))} files missing, changed or unlisted")
        return 1
    counts = {method: sum(1 for _, m in entries.values() if m == method) for method in HASHES}
    print(f"handoff_list: PASS, {len(entries)} files equal to {args.list} "
          f"({counts['bytes']} byte for byte, {counts['gds-dates']} by gds-dates, {counts['spef-date']} by spef-date)")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="hash the files into a new list")
    writer.add_argument("folder", help="package folder")
    writer.add_argument("files", nargs="+", help="files of the package, relative to the folder")
    writer.add_argument("--output", required=True, help="list to write")
    writer.add_argument("--title", required=True, help="first comment line of the list")
    checker = commands.add_parser("check", help="hash the files again and compare them with a list")
    checker.add_argument("list", help="list written by 'write'")
    checker.add_argument("folder", help="package folder")
    checker.add_argument("files", nargs="*", help="files that the package must hold, all listed ones if not given")
    planter = commands.add_parser("plant", help="copy a GDS with a planted change, for the check's rejects")
    planter.add_argument("change", choices=["dates", "xy"], help="set every date, or move one coordinate")
    planter.add_argument("source", help="GDS to copy")
    planter.add_argument("output", help="changed copy")
    args = parser.parse_args()
    try:
        return {"write": write, "check": check, "plant": plant}[args.command](args)
    except (OSError, Unreadable) as error:
        print(f"handoff_list: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
