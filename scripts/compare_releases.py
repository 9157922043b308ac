#!/usr/bin/env python3
"""Rebuilt release layouts against their recorded sha256"""

import argparse
import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("list", help="file of sha256 and paths")
    parser.add_argument("results", help="folder that the paths are relative to")
    parser.add_argument("--layouts", help="comma-separated layout folders to compare, all listed ones if not given")
    args = parser.parse_args()
    wanted = set(args.layouts.split(",")) if args.layouts else None

    # Read the recorded digests
    expected = []
    with open(args.list) as listing:
        for number, line in enumerate(listing, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != 64:
                print(f"compare_releases: FAIL, {args.list}:{number}: unreadable line: {line}")
                return 1
            if wanted is None or fields[1].split("/", 1)[0] in wanted:
                expected.append((fields[1], fields[0]))
    if not expected:
        print(f"compare_releases: FAIL, {args.list} lists no file of the layouts asked for")
        return 1

    # Hash each rebuilt file
    failed = 0
    for name, recorded in expected:
        path = os.path.join(args.results, name)
        if not os.path.isfile(path):
            print(f"compare_releases: {name}: missing")
            failed += 1
            continue
        found = digest(path)
        if found == recorded:
            print(f"compare_releases: {name}: equal ({found[:16]})")
        else:
            print(f"compare_releases: {name}: DIFFERS, {found[:16]} against the recorded {recorded[:16]}")
            failed += 1

    if failed:
        print(f"compare_releases: FAIL, {failed} of {len(expected)} files missing or changed")
        return 1
    print(f"compare_releases: PASS, {len(expected)} files equal to the releases as recorded")
    return 0


if __name__ == "__main__":
    sys.exit(main())
