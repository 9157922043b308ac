#!/usr/bin/env python3
"""Stage guards: each stage's own slack against the guard table of the layout flow.

Reads the guard table (stage, check, least slack in ps) and the stage summaries that the flow writes
(REPORTS/<stage>_summary.txt), prints one line for each guard, and fails where a figure lies below its
guard, or where a stage, a figure or a guard is missing or unreadable.
"""

import argparse
import os
import sys

CHECKS = {"setup_slow": "setup_wns_slow", "hold_slow": "hold_wns_slow", "hold_fast": "hold_wns_fast"}


class GuardError(Exception):
    pass


def read_guards(path):
    guards = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 1 + len(CHECKS):
                raise GuardError(f"{path}:{number}: unreadable row: {line}")
            stage = fields[0]
            for check, value in zip(CHECKS, fields[1:]):
                guards.append((stage, check, float(value)))
    if not guards:
        raise GuardError(f"{path}: no guards")
    return guards


def read_summary(path):
    if not os.path.isfile(path):
        raise GuardError(f"missing stage summary: {path}")
    figures = {}
    with open(path) as summary:
        for line in summary:
            fields = line.split()
            if len(fields) != 2:
                raise GuardError(f"{path}: unreadable line: {line.strip()}")
            figures[fields[0]] = fields[1]
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--guards", required=True, help="guard table")
    parser.add_argument("--reports", required=True, help="the flow's report folder")
    parser.add_argument("--report", help="report to write")
    args = parser.parse_args()
    failed = []
    lines = [f"Stage guards of {args.reports}", "",
             f"{'stage':9} {'check':11} {'slack ps':>9} {'guard ps':>9}"]
    try:
        for stage, check, guard in read_guards(args.guards):
            figures = read_summary(os.path.join(args.reports, f"{stage}_summary.txt"))
            key = CHECKS[check]
            if key not in figures:
                raise GuardError(f"{stage}: no {key} in its summary")
            try:
                slack = float(figures[key])
            except ValueError:
                raise GuardError(f"{stage}: {key} reads {figures[key]}") from None
            verdict = ""
            if not slack >= guard:
                verdict = "  FAIL"
                failed.append(f"{stage} {check} {slack:+.1f} below {guard:+.1f}")
            lines.append(f"{stage:9} {check:11} {slack:+9.1f} {guard:+9.1f}{verdict}")
    except (GuardError, OSError) as error:
        failed.append(str(error))
    lines.append("")
    lines.append("stage_guards: " + ("FAIL, " + "; ".join(failed) if failed else "PASS"))
    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
