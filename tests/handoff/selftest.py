#!/usr/bin/env python3
"""The hand-off list on a small package that this script writes: a GDS, a SPEF and a text file

The list is written, and the package must then pass the check as written, with other dates in the GDS
and the SPEF, and fail with a coordinate of the GDS, a line of the SPEF body or the text file changed,
with a file missing, with a file that the list leaves out, and with an unreadable list line.
"""

import os
import shutil
import struct
import subprocess
import sys

SCRIPT = os.environ.get("HANDOFF_SCRIPT") or os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..",
                                                          "scripts", "handoff_list.py")
FILES = ["block.gds", "block.spef", "block.txt"]


def record(kind, data_type, body=b""):
    return struct.pack(">HBB", 4 + len(body), kind, data_type) + body


def gds(date, x):
    stamp = struct.pack(">12h", *(date * 2))
    stream = record(0x00, 0x02, struct.pack(">h", 600))
    stream += record(0x01, 0x02, stamp) + record(0x02, 0x06, b"LIB\0")
    stream += record(0x03, 0x05, bytes.fromhex("3e4189374bc6a7f0") + bytes.fromhex("3944b82fa09b5a54"))
    stream += record(0x05, 0x02, stamp) + record(0x06, 0x06, b"TOP\0")
    stream += record(0x08, 0x00) + record(0x0D, 0x02, struct.pack(">h", 19)) + record(0x0E, 0x02, struct.pack(">h", 0))
    stream += record(0x10, 0x03, struct.pack(">10i", x, 0, 100, 0, 100, 100, x, 100, x, 0)) + record(0x11, 0x00)
    stream += record(0x07, 0x00) + record(0x04, 0x00)
    return stream


def spef(date, cap):
    return (f'*SPEF "ieee 1481-1999"\n*DESIGN "block"\n*DATE "{date}"\n*T_UNIT 1 NS\n'
            f'*D_NET n1 {cap}\n*END\n').encode()


def write_package(folder, date=(2026, 1, 1, 0, 0, 0), x=0, spef_date="00:00:00 Thursday January 1, 2026",
                  cap="0.001", text=b"spare_0_inv 1.0 2.0\n"):
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    with open(os.path.join(folder, "block.gds"), "wb") as out:
        out.write(gds(date, x))
    with open(os.path.join(folder, "block.spef"), "wb") as out:
        out.write(spef(spef_date, cap))
    with open(os.path.join(folder, "block.txt"), "wb") as out:
        out.write(text)


def run(*args):
    result = subprocess.run([sys.executable, SCRIPT, *args], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    work = sys.argv[1] if len(sys.argv) > 1 else "build/handoff_selftest"
    reference = os.path.join(work, "reference")
    listing = os.path.join(work, "list.txt")
    write_package(reference)
    code, output = run("write", reference, *FILES, "--output", listing, "--title", "self-test")
    if code:
        print(output)
        print("handoff-selftest: FAIL, the list was not written")
        return 1

    trial = os.path.join(work, "trial")
    cases = [
        ("as written", {}, FILES, None),
        ("other dates in the GDS and SPEF", {"date": (2031, 6, 7, 8, 9, 10), "spef_date": "later"}, FILES, None),
        ("a GDS coordinate moved", {"x": 1}, FILES, "block.gds: DIFFERS"),
        ("a SPEF capacitance changed", {"cap": "0.002"}, FILES, "block.spef: DIFFERS"),
        ("the text file changed", {"text": b"spare_0_inv 1.0 2.5\n"}, FILES, "block.txt: DIFFERS"),
        ("a file missing", {"missing": "block.txt"}, FILES, "block.txt: missing"),
        ("a file that the list leaves out", {}, FILES + ["block.lef"], "block.lef: not in"),
    ]
    failed = 0
    for name, change, files, expected in cases:
        missing = change.pop("missing", None)
        write_package(trial, **change)
        if missing:
            os.remove(os.path.join(trial, missing))
        code, output = run("check", listing, trial, *files)
        if expected is None and code == 0:
            print(f"handoff-selftest: {name}: passed, as it must")
        elif expected is not None and code != 0 and expected in output:
            print(f"handoff-selftest: {name}: refused, as it must be")
        else:
            print(output)
            print(f"handoff-selftest: FAIL, {name}: exit {code}")
            failed += 1

    # An unreadable line in the list
    broken = os.path.join(work, "broken.txt")
    with open(listing) as source, open(broken, "w") as out:
        out.write(source.read() + "not a line of the list\n")
    write_package(trial)
    code, output = run("check", broken, trial, *FILES)
    if code != 0 and "unreadable line" in output:
        print("handoff-selftest: an unreadable list line: refused, as it must be")
    else:
        print(output)
        print(f"handoff-selftest: FAIL, an unreadable list line: exit {code}")
        failed += 1

    if failed:
        print(f"handoff-selftest: FAIL, {failed} cases")
        return 1
    print(f"handoff-selftest: PASS, {len(cases) + 1} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
