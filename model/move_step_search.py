#!/usr/bin/env python3
# Move step search on the RTL

import argparse
import pathlib
import random
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import nadir_model as nm  # noqa: E402

MOVE_CYCLES = 7
STEPS = 3
HARNESS_LINES = 4096

# Bit n of a pattern is key_valid at edge A - 1 + n. A key sampled at edge e takes the banks at e + 2, so
# the keys at A - 1 to A + 5 decide every grant up to A + 7, and the two after show how far a late step runs.
# Earlier keys take the banks by edge A, before the read request waits, so they can only move A. They are
# held low, and each run must start its step at the edge found in the run without keys.
WINDOW = 9
FIRST_OFFSET = -1

# Buckets of the three-move scenario
B0 = 0x3A
B1 = 0xC5
C = 0x71
D = 0x12
E = 0xE0

RUN_LINE = re.compile(r"^RUN (\d+) step (\d+) pattern ([0-9a-f]+) start (-?\d+) length (-?\d+) overrun (\d) "
                      r"status (\d+) steps (\d+)$")
BASELINE_LINE = re.compile(r"^BASELINE step (\d+) start (-?\d+) length (-?\d+) overrun (\d) status (\d+)$")


def legal(pattern, keys_in_three):
    for first in range(WINDOW - 2):
        if bin((pattern >> first) & 0b111).count("1") > keys_in_three:
            return False
    return True


def edges(pattern):
    offsets = [FIRST_OFFSET + n for n in range(WINDOW) if pattern >> n & 1]
    return ", ".join("A%+d" % offset if offset else "A" for offset in offsets) or "none"


def scenario():
    """Return the table load and the probe as (opcode, entry), the probe last."""
    generator = random.Random(4)
    table = nm.FlowTable()
    used = set()
    commands = []

    def insert(bucket0, bucket1):
        while True:
            key = nm.key_with_buckets(bucket0, bucket1, generator)
            if key not in used:
                break
        used.add(key)
        entry = nm.pack_command(key, generator.getrandbits(16))
        status = table.command(nm.OP_INSERT, entry)
        commands.append((nm.OP_INSERT, entry))
        return status

    # Fill T0[B0], T1[B1] and T1[C], and leave T1[E] free behind T0[D]
    statuses = [insert(B0, bucket1) for bucket1 in [C] * 4 + [B1] * 4]
    statuses.append(insert(D, E))
    statuses += [insert(D, generator.randrange(256)) for _ in range(3)]
    statuses.append(insert(D, C))
    statuses += [insert(B0, C) for _ in range(3)]
    if any(status != nm.DONE or table.moves[-1].source is not None for status in statuses):
        raise SystemExit("search: the model does not place the table load directly")

    status = insert(B0, B1)
    copies = sum(1 for move in table.moves if isinstance(move.source, nm.Location))
    if status != nm.DONE or copies != STEPS:
        raise SystemExit("search: the model gives the probe status %d with %d moves, expected %d moves"
                         % (status, copies, STEPS))
    return commands


def build(build_dir, threads):
    verilator = shutil.which("verilator")
    if verilator is None:
        raise SystemExit("search: verilator not found")
    sources = [ROOT / "sim" / "sram_fault_pkg.sv", ROOT / "rtl" / "nadir_pkg.sv"]
    for path in sorted((ROOT / "rtl").glob("*.sv")) + sorted((ROOT / "sim").glob("*.sv")):
        if path.name not in ("nadir_pkg.sv", "sram_fault_pkg.sv"):
            sources.append(path)
    sources.append(ROOT / "model" / "move_step_harness.sv")
    command = [verilator, "--binary", "--timing", "-j", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique", "--top-module", "move_step_harness",
               "-Mdir", str(build_dir / "obj")] + [str(path) for path in sources]
    log = build_dir / "build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        for line in log.read_text().splitlines():
            if line.startswith("%Error"):
                print("    " + line)
        raise SystemExit("search: harness build failed, see %s" % log)
    return build_dir / "obj" / "Vmove_step_harness"


def main():
    parser = argparse.ArgumentParser(description="time every move step of a three-move insert on the RTL "
                                                 "under every key pattern of the lookup rule")
    parser.add_argument("--build", default=str(ROOT / "build" / "move_search"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--keys-in-three", type=int, default=2,
                        help="most keys in any three consecutive cycles (the rule allows 2)")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()
    build_dir = pathlib.Path(arguments.build).resolve()
    build_dir.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    # Write the table load, the probe and the runs
    commands = scenario()
    patterns = [p for p in range(1 << WINDOW) if legal(p, arguments.keys_in_three)]
    runs = [(step, pattern) for step in range(1, STEPS + 1) for pattern in patterns]
    if len(runs) > HARNESS_LINES:
        raise SystemExit("search: %d runs, the harness holds %d" % (len(runs), HARNESS_LINES))
    (build_dir / "commands.hex").write_text("".join("%033x\n" % (op << 128 | entry) for op, entry in commands))
    (build_dir / "runs.hex").write_text("".join("%05x\n" % (step << 16 | pattern) for step, pattern in runs))
    print("search: %d key patterns with at most %d keys in any three cycles, over edges A-1 to A+%d"
          % (len(patterns), arguments.keys_in_three, FIRST_OFFSET + WINDOW - 1))
    print("search: %d runs, one for each step of a %d-move insert and each pattern" % (len(runs), STEPS))

    print("search: building the harness in %s" % build_dir)
    binary = build(build_dir, arguments.threads)
    built = time.monotonic()
    print("search: build took %.1f s" % (built - started))

    # Run the harness and judge each step as it comes
    command = [str(binary), "+verilator+rand+reset+2", "+verilator+seed+1",
               "+commands=%s" % (build_dir / "commands.hex"), "+command_count=%d" % len(commands),
               "+runs=%s" % (build_dir / "runs.hex"), "+run_count=%d" % len(runs)]
    errors = []
    late = []
    baseline = {}
    worst = {}
    results = 0
    finished = False
    log = open(build_dir / "search.log", "w")
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               cwd=build_dir)
    timer = threading.Timer(arguments.timeout, process.kill)
    timer.start()
    for line in process.stdout:
        log.write(line)
        line = line.rstrip()
        match = BASELINE_LINE.match(line)
        if match:
            step, start, length, overrun, status = (int(value) for value in match.groups())
            baseline[step] = start
            print("search: step %d without keys starts %d edges after the probe and takes %d edges"
                  % (step, start, length))
            if length != 3 or overrun or status != nm.DONE or start < 3:
                errors.append("step %d without keys: length %d, overrun %d, status %d"
                              % (step, length, overrun, status))
            continue
        match = RUN_LINE.match(line)
        if match:
            number, step, pattern, start, length, overrun, status, steps = match.groups()
            number, step, start, length, overrun, status, steps = (
                int(value) for value in (number, step, start, length, overrun, status, steps))
            pattern = int(pattern, 16)
            results += 1
            if start != baseline.get(step):
                errors.append("run %d: step %d started at %d, not at %d" % (number, step, start, baseline.get(step)))
            if status != nm.DONE or steps < STEPS:
                errors.append("run %d: probe status %d after %d steps" % (number, status, steps))
            if overrun != (length > MOVE_CYCLES):
                errors.append("run %d: step %d took %d edges but the overrun flag is %d"
                              % (number, step, length, overrun))
            if length > MOVE_CYCLES:
                late.append("step %d took %d edges with keys at %s" % (step, length, edges(pattern)))
            if length > worst.get(step, (0, 0))[0]:
                worst[step] = (length, pattern)
            if results % 100 == 0 or results == len(runs):
                print("search: %d of %d runs, longest step so far %d edges"
                      % (results, len(runs), max(value[0] for value in worst.values())))
            continue
        if line == "DONE":
            finished = True
        elif line.startswith("ERROR") or line.startswith("%Error") or "Assertion" in line:
            errors.append(line)
    process.wait()
    timer.cancel()
    log.close()
    ended = time.monotonic()
    if ended - built >= arguments.timeout:
        errors.append("harness stopped after %d s" % arguments.timeout)

    if process.returncode not in (0, None):
        errors.append("harness exited with status %d" % process.returncode)
    if not finished or results != len(runs):
        errors.append("harness gave %d of %d results" % (results, len(runs)))
    for step in sorted(worst):
        length, pattern = worst[step]
        print("search: step %d longest %d edges, first reached with keys at %s" % (step, length, edges(pattern)))

    # A densest legal pattern must reach the full count, or the keys never reached the banks
    longest = max((value[0] for value in worst.values()), default=0)
    if arguments.keys_in_three >= 2 and longest < MOVE_CYCLES:
        errors.append("no step reached %d edges, so the key window missed the steps" % MOVE_CYCLES)
    print("search: simulation took %.1f s, %.1f s in all" % (ended - built, ended - started))
    if late:
        print("search: %d of %d steps took over %d edges, for example:" % (len(late), len(runs), MOVE_CYCLES))
        for text in late[:3]:
            print("search:   " + text)
    if errors or late:
        for error in errors[:10]:
            print("search: " + error)
        if len(errors) > 10:
            print("search: %d more errors, see %s" % (len(errors) - 10, build_dir / "search.log"))
        print("search FAILED")
        return 1
    print("search passed: no step over %d edges in %d runs" % (MOVE_CYCLES, len(runs)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
