#!/usr/bin/env python3
# Scan shift simulation

import argparse
import csv
import os
import random
import subprocess
import sys
from pathlib import Path

CHAINS = 16
ROOT = Path(__file__).resolve().parents[2]
CHECKS = ROOT / "tests" / "checks"
MODELS = ["sim/sram_fault_pkg.sv", "sim/ICGx1_ASAP7_75t_L.sv", "sim/ICGx8DC_ASAP7_75t_L.sv",
          "sim/fakeram_256x128.sv", "sim/fakeregfile_128x64.sv"]


def say(text):
    print(f"scan_shift: {text}", flush=True)


def fail(text):
    say(f"FAIL, {text}")
    sys.exit(1)


def run(command, log, seconds, environment=None):
    say(f"running {' '.join(str(part) for part in command[:3])} ..., log in {log}")
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT, timeout=seconds,
                                    env=os.environ | (environment or {}))
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {seconds} s")
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-5:]
        fail(f"{command[0]} exited with {result.returncode}: {' | '.join(tail)}")


def stitching_report(path):
    chains = {chain: [] for chain in range(CHAINS)}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["position"] != "-":
                chains[int(row["chain"])].append(row["instance"])
    return chains


def traced_chains(path):
    with open(path) as stream:
        return {int(row["chain"]): row for row in csv.DictReader(stream, delimiter="\t")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--chains", required=True, help="the stitcher's scan_chains.tsv")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for path in (arguments.odb, arguments.chains):
        if not (ROOT / path).exists():
            fail(f"{path} does not exist")

    # Trace the chains and write the netlist
    run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", CHECKS / "scan_trace.tcl"],
        out / "trace.log", 600, {"CHECK_ODB": arguments.odb, "CHECK_OUT": str(out)})
    reported = stitching_report(ROOT / arguments.chains)
    traced = traced_chains(out / "chain_trace.tsv")
    if sorted(traced) != list(range(CHAINS)):
        fail(f"the trace covers chains {sorted(traced)}")

    # Build the cell models
    run(["yosys", "-q", "-c", CHECKS / "cell_models.tcl"], out / "models.log", 300, {"CHECK_OUT": str(out)})

    # Write a flush pattern and then a random one
    # Each part is twice the longest chain long, so that the whole of it
    # passes through every chain and is seen at scan_out.
    longest = max(max(len(flops) for flops in reported.values()), max(int(row["flops"]) for row in traced.values()))
    part = 2 * longest + 8
    generator = random.Random(arguments.seed)
    flush = [[(cycle // 2) % 2] * CHAINS for cycle in range(part)]
    scrambled = [[generator.getrandbits(1) for _ in range(CHAINS)] for _ in range(part)]
    stream = flush + scrambled
    cycles = len(stream)
    with open(out / "stimulus.mem", "w") as memory:
        for word in stream:
            memory.write("".join(str(bit) for bit in reversed(word)) + "\n")
    say(f"{cycles} shift cycles: {part} of flush pattern 0011, {part} random (seed {arguments.seed})")

    # Simulate the netlist
    sources = [ROOT / model for model in MODELS] + [out / "cells.v", out / "netlist.v", CHECKS / "scan_shift_tb.sv"]
    run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", out / "scan_shift.vvp", *sources], out / "compile.log", 600)
    run(["vvp", "-n", out / "scan_shift.vvp", f"+stimulus={out / 'stimulus.mem'}", f"+cycles={cycles}"],
        out / "simulation.log", 1800)
    samples = {}
    for line in (out / "simulation.log").read_text().splitlines():
        if line.startswith("OUT "):
            _, cycle, word = line.split()
            samples[int(cycle)] = word
    if sorted(samples) != list(range(1, cycles)):
        fail(f"the simulation printed {len(samples)} of {cycles - 1} samples")

    # Compare each chain with its expected stream
    # The expected output is the input delayed by the reported length, and
    # inverted where the traced path holds an odd number of inversions.
    say(f"{'chain':>5} {'report':>6} {'trace':>6} {'shift':>6} {'lockups':>7} {'invert':>6} {'errors':>6}  result")
    problems = []
    for chain in range(CHAINS):
        trace = traced[chain]
        length = len(reported[chain])
        invert = int(trace["inversions"]) % 2
        seen = ["?"] + [samples[cycle][CHAINS - 1 - chain] for cycle in range(1, cycles)]
        errors = sum(1 for cycle in range(length, cycles) if seen[cycle] != str(stream[cycle - length][chain] ^ invert))

        # Find the delay at which the random part comes out
        # Delays up to the longest chain are tried, so that at least that
        # many random bits are compared for each one.
        shifts = [shift for shift in range(1, part - longest)
                  if all(seen[cycle] == str(stream[cycle - shift][chain] ^ invert) for cycle in range(part + shift, cycles))]
        shift = shifts[0] if len(shifts) == 1 else None

        notes = []
        if trace["status"] != "ok":
            notes.append(trace["status"])
        if int(trace["flops"]) != length:
            notes.append(f"traced {trace['flops']} flops against {length} reported")
        elif trace["instances"].split(" ") != reported[chain]:
            notes.append("traced order differs from the report")
        if errors:
            notes.append(f"{errors} wrong or unknown bits")
        if shift != length:
            notes.append(f"shift length {shift if shift else 'not found'}")
        problems += [f"chain {chain}: {note}" for note in notes]
        say(f"{chain:>5} {length:>6} {trace['flops']:>6} {shift if shift else '-':>6} {trace['lockups']:>7} "
            f"{'yes' if invert else 'no':>6} {errors:>6}  {'; '.join(notes) if notes else 'ok'}")

    # Check the balance
    lengths = [len(flops) for flops in reported.values()]
    say(f"chain lengths {min(lengths)} to {max(lengths)}, {sum(lengths)} flops in all")
    if max(lengths) - min(lengths) > 1:
        problems.append(f"chain lengths differ by {max(lengths) - min(lengths)}")

    if problems:
        for problem in problems:
            say(problem)
        fail(f"{len(problems)} problems in {CHAINS} chains")
    say(f"PASS, {CHAINS} chains shift their flush and random patterns at their reported lengths")


if __name__ == "__main__":
    main()
