#!/usr/bin/env python3
"""Hand-off checks: a stand-alone SDC, the sign-off run behind the parasitics, and the slack summary."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "current_design", "group_path", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense", "set_clock_transition",
    "set_clock_uncertainty", "set_data_check", "set_disable_timing", "set_driving_cell", "set_false_path",
    "set_fanout_load", "set_ideal_network", "set_input_delay", "set_input_transition", "set_load",
    "set_logic_one", "set_logic_zero", "set_max_capacitance", "set_max_delay", "set_max_fanout",
    "set_max_time_borrow", "set_max_transition", "set_min_delay", "set_min_pulse_width", "set_multicycle_path",
    "set_output_delay", "set_propagated_clock", "set_sense", "set_timing_derate", "set_units",
}
OBJECT_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "get_cells", "get_clocks", "get_lib_cells",
    "get_lib_pins", "get_nets", "get_pins", "get_ports", "list",
}
CHECKS = {"setup": "SS", "hold": "FF"}
AGREE_PS = 0.1
SHOWN = 10


class Unusable(Exception):
    pass


def say(message):
    print(f"handoff: {message}", flush=True)


def commands(text):
    """Each command of a file with its line number, continuation lines joined and comments left out."""
    joined, start = "", 0
    for number, line in enumerate(text.splitlines(), 1):
        if not joined:
            start = number
            if line.lstrip().startswith("#"):
                continue
        if line.endswith("\\"):
            joined += line[:-1] + " "
            continue
        joined += line
        if joined.strip():
            yield start, joined.strip()
        joined = ""


def outside_braces(command):
    """The command with every braced word emptied, which is where Tcl substitutes nothing."""
    kept, depth = [], 0
    for character in command:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            kept.append(character)
    if depth:
        raise Unusable(f"unbalanced braces in: {command[:80]}")
    return "".join(kept)


def sdc_faults(path):
    """Every reason why the file can't be read by a timer that knows plain SDC alone."""
    if not path.is_file():
        return [f"{path} does not exist"]
    faults, clocks, propagated = [], set(), set()
    for number, command in commands(path.read_text()):
        try:
            bare = outside_braces(command)
        except Unusable as error:
            faults.append(f"line {number}: {error}")
            continue
        name = command.split()[0]
        if name not in SDC_COMMANDS:
            faults.append(f"line {number}: {name} is no SDC command")
        if "$" in bare:
            faults.append(f"line {number}: a Tcl variable: {command[:80]}")
        for called in re.findall(r"\[\s*([^\s\]]+)", bare):
            if called not in OBJECT_COMMANDS:
                faults.append(f"line {number}: {called} is no object query")
        if "-library" in bare.split():
            faults.append(f"line {number}: a library named for one corner: {command[:80]}")
        if name == "create_clock":
            found = re.search(r"-name\s+(\{[^}]*\}|\S+)", command)
            if found:
                clocks.add(found.group(1).strip("{}"))
            else:
                faults.append(f"line {number}: a clock without -name")
        if name == "set_propagated_clock":
            for names in re.findall(r"get_clocks\s+(\{[^}]*\}|[^\s\]]+)", command):
                propagated.update(names.strip("{}").split())
    if not clocks:
        faults.append("no clock is created")
    for clock in sorted(clocks - propagated):
        faults.append(f"clock {clock} is not propagated")
    return faults


def check_sdc(arguments):
    failed = 0
    for path in arguments.sdc:
        faults = sdc_faults(path)
        for fault in faults[:SHOWN]:
            print(f"  {path}: {fault}")
        if len(faults) > SHOWN:
            print(f"  {path}: and {len(faults) - SHOWN} more")
        verdict = "FAIL" if faults else "PASS"
        say(f"{verdict} {path}: {len(faults)} faults")
        failed += bool(faults)
    return 1 if failed else 0


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def report_matches(report, level, layout, constraints):
    """Why the sign-off report is not of this layout and these constraints; empty if it is."""
    if not report.is_file():
        return [f"{report} does not exist"]
    try:
        inputs = json.loads(report.read_text())["inputs"]
    except (ValueError, KeyError) as error:
        return [f"{report} can't be read ({error})"]
    reasons = []
    wanted = [(layout, f"final/{level}.def")] + [(sdc, f"constraints/{sdc.name}") for sdc in constraints]
    for path, key in wanted:
        recorded = [value for name, value in inputs.items() if name.endswith(key)]
        if not recorded:
            reasons.append(f"{report} lists no {key}")
        elif recorded[0] != sha256(path):
            reasons.append(f"{report} signed off another {key} than {path}")
    return reasons


def check_signoff(arguments):
    reasons = report_matches(arguments.report, arguments.level, arguments.layout, arguments.sdc)
    for reason in reasons:
        say(f"FAIL {reason}")
    if reasons:
        return 1
    say(f"{arguments.report} signed off {' and '.join(map(str, [arguments.layout] + arguments.sdc))}")
    return 0


def read_slacks(path, pattern, keys):
    """Slacks in ps by check, from lines that the pattern splits into the named fields."""
    found = {}
    if not path.is_file():
        return found
    for line in path.read_text().splitlines():
        match = re.match(pattern, line)
        if match:
            fields = dict(zip(keys, match.groups()))
            found[(fields["check"], fields["corner"])] = float(fields["slack"])
    return found


def signoff_report(build, level, layout, constraints):
    """The first sign-off report of this layout and these constraints, and why the others were passed over."""
    passed = []
    for report in (build / level / "final" / "report.json", build / "signoff" / level / "report.json"):
        reasons = report_matches(report, level, layout, constraints)
        if not reasons:
            return report, passed
        passed += reasons
    return None, passed


def summary(arguments):
    rows, problems, sources = [], [], []
    for level in arguments.levels:
        folder = arguments.handoff / level
        layout = arguments.build / level / "final" / f"{level}.def"
        constraints = [Path("constraints") / f"{level}_{mode}.sdc" for mode in arguments.modes]
        report, passed = signoff_report(arguments.build, level, layout, constraints)
        figures = {}
        if report:
            content = json.loads(report.read_text())
            figures = content.get("figures", {})
            sources.append(f"{level}: sign-off figures from {report}, verdict {content.get('verdict', 'unknown')}")
            say(sources[-1])
        else:
            for reason in passed:
                say(f"{level}: {reason}")
            problems.append(f"{level}: no sign-off report of this layout and constraints")
        for mode in arguments.modes:
            timing = folder / f"timing_{mode}.txt"
            measured = read_slacks(timing, r"^(setup|hold) (\w+) (-?[0-9.]+) ps", ("check", "corner", "slack"))
            for check, corner in CHECKS.items():
                # Each corner's constraints are written in a session of that corner alone, which
                # also reports the worst slack under the level's own constraints.
                database = read_slacks(arguments.logs / level / f"{mode}_{corner}_session.txt",
                                       r"^(\w+) (setup|hold) (-?[0-9.]+)$", ("corner", "check", "slack"))
                row = {"level": level, "mode": mode, "check": check, "corner": corner}
                handoff = measured.get((check, corner))
                signed = figures.get(f"{check}_slack_{mode}_{corner}_ns")
                own = database.get((check, corner))
                if handoff is None:
                    problems.append(f"{level} {mode} {check} at {corner}: no slack in {timing}")
                if own is None:
                    problems.append(f"{level} {mode} {check} at {corner}: no slack of the session that wrote the SDC")
                if report and signed is None:
                    problems.append(f"{level} {mode} {check} at {corner}: {report} has no {check}_slack_{mode}_{corner}_ns")
                signed = None if signed is None else signed * 1000
                row["handoff"], row["database"], row["signoff"] = handoff, own, signed
                result = []
                if handoff is None:
                    result.append("not run")
                elif handoff < 0:
                    result.append("VIOLATED")
                    problems.append(f"{level} {mode} {check} at {corner}: {handoff:.2f} ps")
                # Every mode must time as sign-off does.
                if handoff is not None and signed is not None and abs(handoff - signed) > AGREE_PS:
                    result.append("differs from sign-off")
                    problems.append(f"{level} {mode} {check} at {corner}: the hand-off files give {handoff:.2f} ps, "
                                    f"sign-off {signed:.2f} ps")
                row["result"] = ", ".join(result) or "met"
                rows.append(row)

    def number(value):
        return "n/a" if value is None else f"{value:.2f}"

    header = ("Level", "Mode", "Check", "Corner", "Hand-off ps", "Writer ps", "Sign-off ps", "Hand-off - sign-off", "Result")
    table = [header]
    for row in rows:
        difference = None if None in (row["handoff"], row["signoff"]) else row["handoff"] - row["signoff"]
        table.append((row["level"], row["mode"], row["check"], row["corner"], number(row["handoff"]),
                      number(row["database"]), number(row["signoff"]),
                      "n/a" if difference is None else f"{difference:+.2f}", row["result"]))
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in table]
    lines.insert(1, "  ".join("-" * width for width in widths))
    lines = sources + [""] + lines + [""] + [f"problem: {problem}" for problem in problems]
    lines.append(f"handoff: {'FAIL' if problems else 'PASS'}, {len(rows)} slacks, {len(problems)} problems")
    arguments.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


def holds_when_open(condition):
    """Whether a Liberty condition on ENA and SE holds with the gate enabled, whatever SE is."""
    if not re.fullmatch(r"[ENASE()!+* ]+", condition):
        raise Unusable(f"condition {condition!r} is not one of ENA and SE")
    expression = condition.replace("!", " not ").replace("+", " or ").replace("*", " and ")
    return all(eval(expression, {}, {"ENA": True, "SE": test}) for test in (False, True))


def clock_gate_arcs(text):
    """The Liberty text with the condition removed from each integrated clock gate's open-gate clock arc.

    Returns the new text and the number of conditions removed. Only a timing group of the gate's
    output pin that is related to its clock pin, and whose condition holds while the gate is
    enabled, changes; the closed gate's arc, power groups and other cells stay as read.
    """
    lines = text.split("\n")
    out, removed, cell_is_gate = [], 0, False
    group_stack = []
    for line in lines:
        stripped = line.strip()
        opened = re.match(r"^(\w+)\s*\(([^)]*)\)\s*\{", stripped)
        if opened:
            kind, name = opened.group(1), opened.group(2).strip().strip('"')
            group_stack.append([kind, name, {}])
            if kind == "cell":
                cell_is_gate = False
        elif stripped.startswith("clock_gating_integrated_cell"):
            cell_is_gate = True
        kinds = [group[0] for group in group_stack]
        if group_stack and group_stack[-1][0] == "timing":
            attribute = re.match(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;', stripped)
            if attribute:
                group_stack[-1][2][attribute.group(1)] = attribute.group(2).strip()
        if (cell_is_gate and kinds[-2:] == ["pin", "timing"] and stripped.startswith("when")
                and group_stack[-2][1] == "GCLK" and group_stack[-1][2].get("related_pin") == "CLK"
                and holds_when_open(group_stack[-1][2]["when"])):
            removed += 1
            continue
        out.append(line)
        for _ in range(stripped.count("}")):
            if group_stack:
                group_stack.pop()
    return "\n".join(out), removed


def clock_gate_lib(arguments):
    text = arguments.source.read_text()
    changed, removed = clock_gate_arcs(text)
    gates = len(re.findall(r"^\s*clock_gating_integrated_cell\s*:", text, re.M))
    if not gates or removed != gates:
        say(f"FAIL {arguments.source}: {gates} integrated clock gates, {removed} clock arc conditions removed")
        return 1
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(changed)
    say(f"{arguments.out}: removed the condition of {removed} clock arcs of {gates} integrated clock gates")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    verbs = parser.add_subparsers(dest="verb", required=True)

    sdc = verbs.add_parser("check-sdc", help="check that SDC files stand alone")
    sdc.add_argument("sdc", type=Path, nargs="+")
    sdc.set_defaults(run=check_sdc)

    signoff = verbs.add_parser("check-signoff", help="check that a sign-off report is of this layout and these constraints")
    signoff.add_argument("report", type=Path)
    signoff.add_argument("--level", required=True)
    signoff.add_argument("--layout", type=Path, required=True, help="the level's routed DEF")
    signoff.add_argument("--sdc", type=Path, nargs="*", default=[], help="the constraints of the modes")
    signoff.set_defaults(run=check_signoff)

    table = verbs.add_parser("summary", help="the hand-off slacks beside the sign-off's")
    table.add_argument("out", type=Path)
    table.add_argument("--build", type=Path, required=True)
    table.add_argument("--handoff", type=Path, required=True)
    table.add_argument("--logs", type=Path, required=True, help="the sessions' folder, with each SDC writer's slacks")
    table.add_argument("--levels", nargs="+", required=True)
    table.add_argument("--modes", nargs="+", required=True)
    table.set_defaults(run=summary)

    gate = verbs.add_parser("clock-gate-lib", help="copy a Liberty file without the clock gates' clock arc conditions")
    gate.add_argument("source", type=Path)
    gate.add_argument("out", type=Path)
    gate.set_defaults(run=clock_gate_lib)

    arguments = parser.parse_args()
    sys.exit(arguments.run(arguments))


if __name__ == "__main__":
    main()
