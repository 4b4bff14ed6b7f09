#!/usr/bin/env python3
"""Power breakdown of a sign-off run by group and unit"""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path


def fail(message):
    sys.exit(f"power breakdown: {message}")


def unit_name(instance):
    if instance.startswith("g_"):
        return "bank"
    if instance in ("u_search_queue", "u_move_sequencer"):
        return instance[2:].replace("_", " ")
    return instance.removeprefix("u_").replace("_", " ")


def module_outputs(files):
    outputs = {}
    for path in files:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)\);", text, re.S | re.M):
            names = re.findall(r"output\s+logic\b[^,;)]*?(\w+)\s*(?:,|$|\))", match.group(2), re.M)
            outputs[match.group(1)] = set(names)
    return outputs


def write_units(design_file, out_file):
    """Map each top-level net that a unit's output drives to that unit."""
    design = json.loads(Path(design_file).read_text())
    files = design["files"]
    outputs = module_outputs(files)
    top_file = next(path for path in files if Path(path).stem == design["top"])
    top = Path(top_file).read_text()
    units = {}
    for match in re.finditer(r"^\s*(\w+)\s*(?:#\(.*?\)\s*)?(u_\w+)\s*\((.*?)\);", top, re.S | re.M):
        module, instance, body = match.groups()
        if module not in outputs:
            continue
        for port, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            if port not in outputs[module]:
                continue
            for net in re.findall(r"[A-Za-z_]\w*", expression):
                units.setdefault(net, unit_name(instance))
    with open(out_file, "w") as out:
        for net in sorted(units):
            out.write(f"{net}\t{units[net]}\n")
    print(f"power breakdown: {len(units)} unit output nets written to {out_file}")


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            name = match.group(1).replace("\\", "")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity lines in {path}")
    return activity


def clock_pin_energy(lib_files):
    """Energy in pJ of one edge at each macro clock pin, by cell and pin."""
    energy = {}
    for path in lib_files:
        text = Path(path).read_text()
        cell = re.search(r"cell\s*\(\s*(\w+)\s*\)", text).group(1)
        for match in re.finditer(r"pin\((\w+)\)\s*\{(.*?)\n    \}", text, re.S):
            pin, body = match.groups()
            if "clock : true" not in body:
                continue
            values = re.search(r'rise_power\(\w+\)\s*\{.*?values\s*\("([\d.]+)', body, re.S)
            if values is None:
                fail(f"no rise_power at {cell}/{pin} in {path}")
            energy[(cell, pin)] = float(values.group(1))
    if not energy:
        fail("no macro clock pins in the macro views")
    return energy


MACRO_ENABLES = {
    "fakeram_256x128": [("clk", "ce_in")],
    "fakeregfile_128x64": [("rclk", "ren_in"), ("wclk", "wen_in")],
}


def breakdown(args):
    signoff = Path(args.signoff)
    power_rows = list(csv.DictReader(open(signoff / "power/instances.tsv"), delimiter="\t"))
    if not power_rows:
        fail("empty power/instances.tsv")
    group_rows = {row["instance"]: row for row in csv.DictReader(open(args.groups), delimiter="\t")}
    activity = read_activity(signoff / "activity/activity.tcl")
    energy = clock_pin_energy(sorted(signoff.glob("power/macro*.lib")))
    report = json.loads((signoff / "report.json").read_text())
    figures = report["figures"]
    frequency = 1e3 / args.period_ps * 1e9

    by_group = defaultdict(float)
    by_unit = defaultdict(lambda: defaultdict(float))
    leakage = 0.0
    cells = []
    macros = []
    missing = 0
    for row in power_rows:
        instance = row["instance"]
        total = float(row["total_w"]) * 1e3
        if instance not in group_rows:
            if total > 0:
                missing += 1
            continue
        group = group_rows[instance]["group"]
        unit = group_rows[instance]["unit"]
        if group == "gate":
            group = "clock"
        if group == "macro":
            macros.append(row)
            by_group["macros"] += total
            by_unit[unit]["macros"] += total
            continue
        leakage += float(row["leakage_w"]) * 1e3
        by_group[group] += total
        by_unit[unit][group] += total
        cells.append((total, instance, row["cell"], group, unit))
    if missing:
        fail(f"{missing} cells with power have no group; the groups table is of another layout")

    standard = sum(by_group[group] for group in ("clock", "register", "logic"))
    total = standard + by_group["macros"]
    lines = []
    lines.append(f"Power at {args.period_ps / 1e3:.3f} ns from {signoff.name} (TT, sustained run)")
    lines.append("")
    lines.append("Group                     mW     signoff figure")
    lines.append(f"macros              {by_group['macros']:8.3f}     macro {figures['macro_power_mw']:.3f}")
    lines.append(f"clock network       {by_group['clock']:8.3f}     clock {figures['clock_power_mw']:.3f}")
    lines.append(f"registers           {by_group['register']:8.3f}     sequential {figures['sequential_power_mw']:.3f}")
    lines.append(f"logic               {by_group['logic']:8.3f}     combinational {figures['combinational_power_mw']:.3f}")
    lines.append(f"standard cells      {standard:8.3f}")
    lines.append(f"  of it leakage     {leakage:8.3f}")
    lines.append(f"total               {total:8.3f}     power {figures['power_mw']:.3f}")
    lines.append("")

    lines.append("Macro                                          clocked  enabled   clock mW  idle-edge mW  total mW")
    for row in macros:
        instance = row["instance"]
        cell = row["cell"]
        for clock_pin, enable_pin in MACRO_ENABLES[cell]:
            clock_key = f"{instance}.{clock_pin}"
            enable_key = f"{instance}.{enable_pin}"
            if clock_key not in activity or enable_key not in activity:
                fail(f"no activity for {clock_key} or {enable_key}")
            edges = activity[clock_key][0]
            clocked = edges / 2 / frequency
            enabled = activity[enable_key][1]
            clock_mw = energy[(cell, clock_pin)] * 1e-12 * edges * 1e3
            idle_mw = energy[(cell, clock_pin)] * 1e-12 * 2 * frequency * max(clocked - enabled, 0.0) * 1e3
            label = f"{instance}/{clock_pin}"
            lines.append(f"{label:46s} {clocked:7.3f}  {enabled:7.3f}   {clock_mw:8.3f}  {idle_mw:12.3f}  "
                         f"{float(row['total_w']) * 1e3:8.3f}")
    lines.append("(clocked and enabled are fractions of core cycles; idle-edge mW is the macro view's")
    lines.append(" clock-pin energy on edges with the enable low)")
    lines.append("")

    lines.append("Unit                  clock  registers    logic   macros    total")
    for unit in sorted(by_unit, key=lambda name: -sum(by_unit[name].values())):
        parts = by_unit[unit]
        lines.append(f"{unit:20s} {parts['clock']:6.3f}  {parts['register']:9.3f}  {parts['logic']:7.3f}  "
                     f"{parts['macros']:7.3f}  {sum(parts.values()):7.3f}")
    lines.append("")

    lines.append("Registers by clock branch        count       mW")
    branches = defaultdict(lambda: [0, 0.0])
    free_groups = defaultdict(lambda: [0, 0.0])
    for power, instance, cell, group, unit in cells:
        if group != "register":
            continue
        branch = group_rows[instance]["branch_or_load"]
        label = "every cycle (root tree)" if branch == "clock root" else "behind a gate"
        branches[label][0] += 1
        branches[label][1] += power
        if branch == "clock root":
            name = re.sub(r"\[\d+\]", "[]", re.sub(r"(\[\d+\])*\$.*", "", instance))
            free_groups[name][0] += 1
            free_groups[name][1] += power
    for label, (count, power) in sorted(branches.items()):
        lines.append(f"{label:30s} {count:7d}  {power:7.3f}")
    lines.append("Largest register groups clocked in every cycle")
    for name, (count, power) in sorted(free_groups.items(), key=lambda item: -item[1][1])[:8]:
        lines.append(f"  {name:40s} {count:5d}  {power:7.3f}")
    lines.append("")

    lines.append("Logic by the registers that it feeds      cells       mW")
    loads = defaultdict(lambda: [0, 0.0])
    for power, instance, cell, group, unit in cells:
        if group == "logic":
            label = group_rows[instance]["branch_or_load"]
            loads[label][0] += 1
            loads[label][1] += power
    for label, (count, power) in sorted(loads.items(), key=lambda item: -item[1][1])[:12]:
        lines.append(f"  {label[:38]:38s} {count:6d}  {power:7.3f}")
    lines.append("")

    lines.append("Largest standard cells          mW  cell                    group      unit")
    for power, instance, cell, group, unit in sorted(cells, reverse=True)[:10]:
        lines.append(f"{instance[:30]:30s} {power:6.4f}  {cell:22s}  {group:9s}  {unit}")

    text = "\n".join(lines) + "\n"
    Path(args.out).write_text(text)
    table = {"group": dict(by_group), "standard_mw": standard, "leakage_mw": leakage, "total_mw": total,
             "unit": {unit: dict(parts) for unit, parts in by_unit.items()}}
    Path(args.out).with_suffix(".json").write_text(json.dumps(table, indent=1, sort_keys=True))
    print(text, end="")


def compare(args):
    before = json.loads(Path(args.before).read_text())
    after = json.loads(Path(args.after).read_text())
    lines = [f"{'':20s} {'before':>8s} {'after':>8s} {'change':>8s}"]

    def row(label, old, new):
        change = f"{(new - old) / old * 100:+7.1f}%" if old else "     new"
        lines.append(f"{label:20s} {old:8.3f} {new:8.3f} {change}")

    for group, label in (("macros", "macros"), ("clock", "clock network"), ("register", "registers"),
                         ("logic", "logic")):
        row(label, before["group"].get(group, 0.0), after["group"].get(group, 0.0))
    row("standard cells", before["standard_mw"], after["standard_mw"])
    row("total", before["total_mw"], after["total_mw"])
    lines.append("")
    for unit in sorted(set(before["unit"]) | set(after["unit"]),
                       key=lambda name: -sum(before["unit"].get(name, {}).values())):
        row(unit, sum(before["unit"].get(unit, {}).values()), sum(after["unit"].get(unit, {}).values()))
    text = "\n".join(lines) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    units = commands.add_parser("units", help="map unit output nets from the RTL")
    units.add_argument("design")
    units.add_argument("out")
    table = commands.add_parser("table", help="break a sign-off run's power down")
    table.add_argument("--signoff", required=True)
    table.add_argument("--groups", required=True)
    table.add_argument("--period-ps", type=float, required=True)
    table.add_argument("--out", required=True)
    change = commands.add_parser("compare", help="compare two breakdowns")
    change.add_argument("before")
    change.add_argument("after")
    change.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "units":
        write_units(args.design, args.out)
    elif args.command == "table":
        breakdown(args)
    else:
        compare(args)


if __name__ == "__main__":
    main()
