#!/usr/bin/env python3
"""Planted fault for the stage guard check: set the clock-tree stage's setup slack 1 ps below its guard.

Arguments: the guard table and the copy of 4_cts_summary.txt to change in place.
"""

import sys

guards, summary = sys.argv[1], sys.argv[2]
guard = None
with open(guards) as table:
    for line in table:
        fields = line.split("#", 1)[0].split()
        if fields and fields[0] == "4_cts":
            guard = float(fields[1])
if guard is None:
    sys.exit("lower_cts_setup: no 4_cts row in the guard table")
with open(summary) as text:
    lines = text.read().splitlines()
changed = [f"setup_wns_slow {guard - 1.0:.1f}" if line.startswith("setup_wns_slow ") else line for line in lines]
if changed == lines:
    sys.exit("lower_cts_setup: no setup_wns_slow line in the summary")
with open(summary, "w") as text:
    text.write("\n".join(changed) + "\n")
print(f"lower_cts_setup: clock-tree setup slack set to {guard - 1.0:.1f} ps")
