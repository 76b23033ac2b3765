#!/usr/bin/env python3
# Testbench runs

import argparse
import fnmatch
import json
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]


def pending_runs(level):
    """Runs that tb/pending lists as failing, with their reasons."""
    rows = {}
    path = ROOT / "tb" / "pending"
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        parts = key.split(":")
        if len(parts) == 3 and parts[1] == "bench" and fnmatch.fnmatch(level, parts[0]):
            rows[parts[2]] = reason.strip()
    return rows


def judge(returncode, log):
    lines = [line for line in log.splitlines() if line.strip()]
    failed = any(word in log for word in ("BENCH FAIL", "%Error", "Assertion failed", "error:"))
    return returncode == 0 and not failed and "BENCH PASS" in lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", default="vfe_top")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--limit", type=float, default=0, help="seconds for all runs together")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    options = parser.parse_args()
    command = options.command[1:] if options.command[:1] == ["--"] else options.command

    design = json.loads((ROOT / "designs" / f"{options.level}.json").read_text())
    period = f"+period_ns={design['clocks'][0]['period_ns']}"
    pending = pending_runs(options.level)
    logs = pathlib.Path(options.logs)
    logs.mkdir(parents=True, exist_ok=True)

    # Run each entry as the sign-off command does, with the first clock's period last
    passed = 0
    failed = 0
    waiting = 0
    total = 0.0
    for entry in design["bench"]["plusargs"]:
        plusargs = entry.split()
        name = ",".join(word.lstrip("+") for word in plusargs)
        start = time.monotonic()
        result = subprocess.run(command + plusargs + [period], cwd=ROOT, capture_output=True, text=True)
        seconds = time.monotonic() - start
        total += seconds
        log = result.stdout + result.stderr
        (logs / f"{name}.log").write_text(log)
        item = f"run/{name}"
        ok = judge(result.returncode, log)
        if ok and item in pending:
            verdict = "FAIL (passes, but tb/pending still lists it)"
        elif ok:
            verdict = "pass"
        elif item in pending:
            verdict = f"pending ({pending[item]})"
        else:
            verdict = "FAIL"
        if verdict == "pass":
            passed += 1
        elif verdict.startswith("pending"):
            waiting += 1
        else:
            failed += 1
        print(f"bench: {name}: {verdict}, {seconds:.1f} s", flush=True)
        for line in log.splitlines():
            if line.startswith("FIGURE ") or line.startswith("BENCH FAIL"):
                print(f"  {line}", flush=True)

    print(f"bench: {total:.1f} s for {len(design['bench']['plusargs'])} runs")
    if options.limit and total > options.limit:
        print(f"bench: FAIL, the runs took {total:.1f} s together, more than {options.limit:.0f} s")
        failed += 1
    print(f"{passed} passed, {failed} failed, {waiting} skipped")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
