#!/usr/bin/env python3
"""Hold a layout stage's log and check report to the flow's rules.

The stage fails on a constraint that matches nothing (the timer's 'not found' and
'does nothing' warnings while the constraints are read) and on every fault that the
stage's own check wrote: unconstrained endpoints, illegal macros, unconnected supplies.
"""

import re
import sys

UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .*(not found|does nothing)")


def main():
    log_path, report_path = sys.argv[1], sys.argv[2]
    faults = []

    print(f"check_flow: reading {log_path}")
    for number, line in enumerate(open(log_path), 1):
        if UNMATCHED.search(line):
            faults.append(f"{log_path}:{number}: {line.strip()}")

    print(f"check_flow: reading {report_path}")
    for line in open(report_path):
        if line.startswith("FAULT"):
            faults.append(f"{report_path}: {line.strip()}")

    for fault in faults:
        print(f"check_flow: {fault}")
    if faults:
        print(f"check_flow: FAIL, {len(faults)} faults")
        sys.exit(1)
    print("check_flow: PASS, every constraint matches, no unconstrained endpoint, macros legal, supplies connected")


if __name__ == "__main__":
    main()
