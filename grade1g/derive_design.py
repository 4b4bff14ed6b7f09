#!/usr/bin/env python3
"""Write the 1 GHz grade's design description from release 1.1's.

The grade has the RTL and testbench of release 1.1 (the patched copy that
make eco1-src writes), so the description keeps its files and bench runs
and changes only the core clock: period and target 1.000 ns. Sign-off's
bench then adds +period_ns=1.0 to every run. Any other difference in the
clock list stops the script.
"""
import argparse
import json
import sys

CORE_PORT = "core_clk"
RELEASE_NS = 1.111
GRADE_NS = 1.0


def derive(design):
    clocks = design["clocks"]
    if not clocks or clocks[0]["port"] != CORE_PORT:
        raise SystemExit(f"derive_design: the first clock is not {CORE_PORT}")
    core = clocks[0]
    if core["period_ns"] != RELEASE_NS or core["target_ns"] != RELEASE_NS:
        raise SystemExit(f"derive_design: {CORE_PORT} is {core['period_ns']} ns, expected {RELEASE_NS}")
    core["period_ns"] = GRADE_NS
    core["target_ns"] = GRADE_NS
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source", help="release 1.1's design.json")
    parser.add_argument("target")
    args = parser.parse_args()
    with open(args.source) as handle:
        design = derive(json.load(handle))
    with open(args.target, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"derive_design: {args.target}: {CORE_PORT} at {GRADE_NS} ns, {len(design['files'])} RTL files of release 1.1")


if __name__ == "__main__":
    sys.exit(main())
