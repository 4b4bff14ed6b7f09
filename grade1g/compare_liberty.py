#!/usr/bin/env python3
"""Compare two Liberty views of the block, interface by interface.

For every pin and timing type it takes the setup and hold constraints and
the clock-to-output delay at the first load of the table, rise and fall,
and prints, per interface of the integration notes, the number of arcs,
the range of values in each view and the range of the change from the
first view to the second. A pin or
arc in one view and not the other stops the script.
"""
import argparse
import re
import sys

INTERFACES = [
    ("Key in", r"key_"),
    ("Command in", r"cmd_(valid|opcode|entry)"),
    ("Ring in", r"ring_in_"),
    ("Result out", r"result_"),
    ("Status and cmd_ready out", r"(status_|cmd_ready)"),
    ("Ring out", r"ring_out_"),
    ("Scan and reset", r"(scan_|core_rst_n|ring_rst_n)"),
    ("Clock pins", r"(core_clk|ring_clk)$"),
]


def arcs(path):
    text = open(path).read()
    found = {}
    for pin_match in re.finditer(r'pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        pin, body = pin_match.groups()
        for timing in re.finditer(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            block = timing.group(1)
            kind = re.search(r"timing_type : (\w+);", block).group(1)
            for table in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                values = re.search(table + r"\([^)]*\) \{.*?values\(\"([-0-9.]+)", block, re.S)
                if values:
                    found[(pin, kind, table)] = float(values.group(1))
    if not found:
        raise SystemExit(f"compare_liberty: no arcs read from {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    before = arcs(args.before)
    after = arcs(args.after)
    if set(before) != set(after):
        missing = sorted(set(before) ^ set(after))[:5]
        raise SystemExit(f"compare_liberty: the views differ in their arcs, for example {missing}")
    groups = {}
    for key in before:
        pin, kind, _ = key
        name = next((label for label, pattern in INTERFACES if re.match(pattern, pin)), None)
        if name is None:
            raise SystemExit(f"compare_liberty: no interface for pin {pin}")
        check = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock to output",
                 "min_clock_tree_path": "tree, earliest", "max_clock_tree_path": "tree, latest"}.get(kind)
        if check is None:
            raise SystemExit(f"compare_liberty: unknown timing type {kind} on {pin}")
        groups.setdefault((name, check), []).append((before[key], after[key]))
    print(f"{'Interface':26s} {'Arc':16s} {'Arcs':>5s} {'First view ps':>20s} {'Second view ps':>20s} {'Change ps':>20s}")
    for label, _ in INTERFACES:
        for check in ("setup", "hold", "clock to output", "tree, earliest", "tree, latest"):
            pairs = groups.get((label, check))
            if pairs:
                first = [pair[0] for pair in pairs]
                second = [pair[1] for pair in pairs]
                changes = [pair[1] - pair[0] for pair in pairs]
                print(f"{label:26s} {check:16s} {len(pairs):5d} {min(first):9.1f} to {max(first):7.1f} "
                      f"{min(second):9.1f} to {max(second):7.1f} {min(changes):9.1f} to {max(changes):7.1f}")


if __name__ == "__main__":
    sys.exit(main())
