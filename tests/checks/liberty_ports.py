#!/usr/bin/env python3
# Timing model against sign-off's port slack

import argparse
import bisect
import re
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "fast": "FF"}
# Sign-off's setup checks bind at the slow corner and its hold checks at the fast one
CHECKS = [("setup", "slow"), ("hold", "fast")]
GROUPS = [
    ("Key in", "input", r"key_"),
    ("Command in", "input", r"cmd_(valid|opcode|entry)"),
    ("Ring in", "input", r"ring_in_"),
    ("Result out", "output", r"result_"),
    ("Status and cmd_ready out", "output", r"(status_|cmd_ready)"),
    ("Ring out", "output", r"ring_out_"),
]

failures = []


def say(text):
    print(f"liberty_ports: {text}", flush=True)


def stop(text):
    say(f"FAIL, {text}")
    sys.exit(1)


def parse_liberty(path):
    """Every pin's timing groups {pin: [{attribute: value}]} and its own attributes {pin: {attribute: value}}."""
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    pins = {}
    attributes_of = {}
    stack = []
    for token in re.finditer(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*\(\s*"([^)]*)"\s*\)\s*;|(\w+)\s*:\s*([^;]+);',
                             text):
        group, argument, complex_name, complex_value, simple_name, simple_value = token.groups()
        if group:
            stack.append((group, argument.strip().strip('"'), {}))
        elif token.group(0) == "}":
            if not stack:
                stop(f"{path} has an unbalanced brace")
            name, argument, attributes = stack.pop()
            if name == "timing" and stack and stack[-1][0] == "pin":
                pins.setdefault(stack[-1][1], []).append(attributes)
            elif name == "pin":
                attributes_of[argument] = attributes
            elif stack and name in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                stack[-1][2][name] = attributes
        elif complex_name and stack:
            numbers = [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", complex_value)]
            stack[-1][2][complex_name] = numbers
        elif simple_name and stack:
            stack[-1][2][simple_name] = simple_value.strip().strip('"')
    if stack:
        stop(f"{path} ends inside a group")
    return pins, attributes_of


def table_value(table, load):
    """A one-axis Liberty table at a load, interpolated linearly."""
    values = table["values"]
    if "index_1" not in table:
        return values[0]
    axis = table["index_1"]
    if len(axis) != len(values):
        stop("a model table has more values than its axis")
    at = min(max(bisect.bisect_left(axis, load), 1), len(axis) - 1)
    low, high = axis[at - 1], axis[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (load - low) / (high - low)


def read_signoff(path):
    """Budgets, loads, clocks, reference arrivals and port slacks from sign-off's timing facts."""
    facts = {"delay": {}, "load": {}, "period": {}, "uncertainty": {}, "reference": {}, "slack": {}, "start": {}}
    macros = set()
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
                port = fields[-1].removeprefix("ports:")
                clock = fields[fields.index("-clock") + 1].removeprefix("clocks:")
                side = "max" if "-max" in fields else "min"
                facts["delay"][(port, side)] = (float(fields[2]), clock, fields[1])
            elif kind == "sdc" and fields[1] == "set_load":
                facts["load"][fields[-1].removeprefix("ports:")] = float(fields[-2])
            elif kind == "sdc" and fields[1] == "create_clock":
                facts["period"][fields[fields.index("-name") + 1]] = float(fields[fields.index("-period") + 1])
            elif kind == "sdc" and fields[1] == "set_clock_uncertainty":
                facts["uncertainty"][(fields[-1], fields[2].lstrip("-"))] = float(fields[3])
            elif kind == "reference":
                facts["reference"][fields[1]] = float(fields[3])
            elif kind == "macro_pin":
                macros.add(fields[1].rsplit("/", 1)[0])
            elif kind == "slack" and fields[2] in ("setup", "hold", "output setup", "output hold"):
                check = fields[2].split()[-1]
                slack = float(fields[4])
                end, start = fields[5], fields[6]
                port = end if fields[3] == "1" else start
                key = (port, check)
                if key not in facts["slack"] or slack < facts["slack"][key]:
                    facts["slack"][key] = slack
                    facts["start"][key] = end if fields[3] == "0" else start
    if not facts["delay"] or not facts["slack"] or not facts["reference"]:
        stop(f"{path} holds no port budgets, slacks or reference arrivals")
    facts["macros"] = macros
    return facts


def model_slack(pin_groups, pin_attributes, port, direction, check, budget, clock, facts):
    """The slack that the model gives a port under sign-off's budget, in ps."""
    related = [group for group in pin_groups.get(port, []) if group.get("related_pin") == clock]
    period = 1000 * facts["period"][clock]
    uncertainty = 1000 * facts["uncertainty"][(clock, check)]
    latency = 1000 * facts["reference"][clock]
    if direction == "input":
        kind = "setup_rising" if check == "setup" else "hold_rising"
        arcs = [group for group in related if group.get("timing_type") == kind]
        if not arcs:
            return None
        margin = max(value for name in ("rise_constraint", "fall_constraint") if name in arcs[0]
                     for value in arcs[0][name]["values"])
        arrival = budget + latency
        if check == "setup":
            return period - uncertainty - arrival - margin
        return arrival - margin - uncertainty
    arcs = [group for group in related if group.get("timing_type") == "rising_edge"]
    if not arcs:
        return None
    # The table's axis is the whole net that the block's output driver sees,
    # its own wire (the pin's capacitance in the model) and the outside load
    pin_capacitance = float(pin_attributes.get(port, {}).get("capacitance", 0.0))
    load = pin_capacitance + facts["load"].get(port, 0.0)
    delays = [table_value(arcs[0][name], load) for name in ("cell_rise", "cell_fall") if name in arcs[0]]
    if check == "setup":
        return period - uncertainty - (budget - latency) - max(delays)
    return min(delays) - (latency - budget) - uncertainty


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, help="the hand-off folder with nadir_emt_CORNER.lib")
    parser.add_argument("--signoff", required=True, help="sign-off's output folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", default="", help="the run's name for the table")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    models = {}
    signoff = {}
    for corner, label in CORNERS.items():
        library = Path(arguments.handoff) / f"nadir_emt_{corner}.lib"
        facts = Path(arguments.signoff) / "timing" / arguments.mode / label / "sta.tsv"
        for path in (library, facts):
            if not path.exists():
                stop(f"{path} does not exist")
        say(f"{corner}: reading {library} and {facts}")
        models[corner] = parse_liberty(library)
        signoff[corner] = read_signoff(facts)

    # Compare every budgeted port
    rows = []
    unread = set()
    for check, corner in CHECKS:
        facts = signoff[corner]
        side = "max" if check == "setup" else "min"
        for (port, delay_side), (budget, clock, command) in sorted(facts["delay"].items()):
            if delay_side != side:
                continue
            direction = "input" if command == "set_input_delay" else "output"
            group = next((name for name, kind, pattern in GROUPS
                          if kind == direction and re.match(pattern, port)), None)
            if group is None:
                continue
            predicted = model_slack(models[corner][0], models[corner][1], port, direction, check, 1000 * budget, clock,
                                    facts)
            timed = (port, check) in facts["slack"]
            if predicted is None and not timed:
                unread.add(port)
                continue
            if not timed:
                failures.append(f"sign-off gives {port} no {check} slack at {CORNERS[corner]}, the model has an arc")
                continue
            if predicted is None:
                failures.append(f"the {corner} model has no {check} arc for {port} on {clock}")
                continue
            measured = 1000 * facts["slack"][(port, check)]
            other = facts["start"][(port, check)]
            estimate = other.rsplit("/", 1)[0] in facts["macros"]
            rows.append((group, check, corner, port, measured, predicted, estimate, other))

    with open(out / "ports.tsv", "w") as stream:
        stream.write("interface\tcheck\tcorner\tport\tsignoff_ps\tmodel_ps\tdifference_ps\tsram\tother_end\n")
        for group, check, corner, port, measured, predicted, estimate, other in rows:
            stream.write(f"{group}\t{check}\t{CORNERS[corner]}\t{port}\t{measured:.1f}\t{predicted:.1f}\t"
                         f"{predicted - measured:.1f}\t{'estimate' if estimate else ''}\t{other}\n")

    # Summarize by interface
    say(f"model slack against sign-off's port slack, {arguments.mode} mode {arguments.run}".rstrip())
    header = f"{'Interface':<26} {'Check':<6} {'Corner':<6} {'Ports':>5} {'Sign-off':>9} {'Model':>7} {'Difference':>14}"
    say(header)
    summary = []
    for name, _, _ in GROUPS:
        for check, corner in CHECKS:
            chosen = [row for row in rows if row[0] == name and row[1] == check]
            if not chosen:
                failures.append(f"no {check} comparison for {name}")
                continue
            differences = [row[5] - row[4] for row in chosen]
            marked = " *" if any(row[6] for row in chosen) else ""
            line = (f"{name:<26} {check:<6} {CORNERS[corner]:<6} {len(chosen):>5} "
                    f"{min(row[4] for row in chosen):>9.1f} {min(row[5] for row in chosen):>7.1f} "
                    f"{min(differences):>6.1f} to {max(differences):>5.1f}{marked}")
            summary.append(line)
            say(line)
    (out / "summary.txt").write_text(header + "\n" + "\n".join(summary) + "\n")
    say("slack in ps; difference is the model's slack less sign-off's, per port; * marks arcs through an SRAM view")

    if unread:
        say(f"{len(unread)} budgeted inputs have neither an arc nor a slack, as they are unread: "
            f"{' '.join(sorted(unread))}")

    # Judge the model's arcs, not their values
    # The figures differ by what the model leaves out by construction (the
    # SDC's derates and the drivers), so only a missing arc or check fails.
    if failures:
        for failure in failures[:20]:
            say(failure)
        stop(f"{len(failures)} faults; table in {out}")
    say(f"PASS, {len(rows)} port checks compared, every budgeted port has its arcs; table in {out}")


if __name__ == "__main__":
    main()
