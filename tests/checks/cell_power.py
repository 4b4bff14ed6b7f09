#!/usr/bin/env python3
# Standard-cell power of a sign-off run

import argparse
import json
import sys
from pathlib import Path

# Sign-off's power groups that hold the standard cells
GROUPS = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw"]


def say(text):
    print(f"cell_power: {text}", flush=True)


def fail(text):
    say(f"FAIL, {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off run folder with report.json")
    parser.add_argument("--max-mw", type=float, required=True)
    args = parser.parse_args()

    report_file = Path(args.signoff) / "report.json"
    if not report_file.is_file():
        fail(f"{report_file} is missing")
    figures = json.loads(report_file.read_text()).get("figures", {})
    needed = GROUPS + ["power_mw", "macro_power_mw", "pad_power_mw"]
    missing = [name for name in needed if name not in figures]
    if missing:
        fail(f"{report_file} has no {', '.join(missing)}; run sign-off with power")

    # Check that the groups add up to the total, so that no group is left out
    cells = sum(figures[name] for name in GROUPS)
    rest = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
    if abs(cells - rest) > 0.001 * figures["power_mw"]:
        fail(f"clock, sequential and combinational add to {cells:.3f} mW, but total less macros is {rest:.3f} mW")

    parts = ", ".join(f"{name.removesuffix('_power_mw')} {figures[name]:.3f}" for name in GROUPS)
    say(f"{Path(args.signoff).name}: standard cells {cells:.3f} mW ({parts}), limit {args.max_mw:.3f} mW")
    if cells > args.max_mw:
        fail(f"standard cells draw {cells:.3f} mW, {cells - args.max_mw:.3f} mW over the limit")
    say("PASS")


if __name__ == "__main__":
    main()
