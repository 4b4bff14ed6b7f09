#!/usr/bin/env python3
"""Sort the setup endpoints of a gap run into classes.

Reads the endpoint lists that grade1g/gap.tcl writes for each mode and
prints one row a class: endpoints under 0 ps, WNS, TNS, the mean number
of cells and SLVT cells on the worst path to each failing endpoint, and
the endpoints with 0 to 50 ps of slack. An
endpoint that no class names stops the script, so that a new kind of
failing path cannot pass unsorted.
"""
import argparse
import csv
import re
import sys

# (class, endpoint pattern, start point pattern), first match wins
CLASSES = [
    ("stash key and action gate enables", r"u_stash\.g_slot\[\d+\]\.u_(key|action)_gate\.u_icg/ENA", r".*"),
    ("stash entry registers, from the engine response", r"u_stash\.entry_\w+\[\d+\]\S*/D", r"eng_rsp_.*"),
    ("engine request and stash read, from the read slot", r"(eng_req_key|stash_entry_action)\[\d+\]\S*/D",
     r"stash_read_slot.*"),
    ("stash lookup, key compare to the action", r"stash_action\[\d+\]\S*/D", r"u_lookup_front\..*"),
    ("search queue write data", r".*u_sram_queue\.u_ram/wdata_in\[\d+\]", r".*"),
    ("bank write data, from the BIST controller", r"g_bank\[\d+\]\.u_bank\.u_ram/wd_in\[\d+\]",
     r"(u_mbist_ctrl\.|bist_).*"),
    ("bank write data, from the engine", r"g_bank\[\d+\]\.u_bank\.u_ram/wd_in\[\d+\]", r".*"),
    ("bank address and control", r"g_bank\[\d+\]\.u_bank\.u_ram/\w+(\[\d+\])?", r".*"),
    ("bank read to the move word", r"u_lookup_front\.move_word\[\d+\]\S*/D", r".*"),
    ("bank read to the compare and the result merge", r"(g_bank|u_result_merge)\S*/D", r".*"),
    ("hashes", r"\S*hash\S*/D", r".*"),
    ("engine and search loop", r"(u_insert_engine|eng_|u_move)\S*/D", r".*"),
    ("other clock-gate enables", r".*/ENA", r".*"),
    ("output ports", r"(result_|status_|cmd_ready|ring_out_|scan_out)\S*", r".*"),
    ("from input ports", r".*", r"(key_|cmd_|ring_in_)\S*"),
]


def classify(endpoint, startpoint):
    for name, end_pattern, start_pattern in CLASSES:
        if re.fullmatch(end_pattern, endpoint) and re.fullmatch(start_pattern, startpoint):
            return name
    raise SystemExit(f"gap_table: no class for {endpoint} from {startpoint}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lists", nargs="+", help="MODE=FILE.tsv from grade1g/gap.tcl")
    args = parser.parse_args()
    for item in args.lists:
        mode, path = item.split("=", 1)
        rows = {}
        total = 0
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                slack = float(row["slack_ps"])
                entry = rows.setdefault(classify(row["endpoint"], row["startpoint"]),
                                        {"count": 0, "wns": 0.0, "tns": 0.0, "cells": 0, "slvt": 0, "near": 0})
                if slack >= 0:
                    entry["near"] += 1
                    continue
                total += 1
                entry["count"] += 1
                entry["wns"] = min(entry["wns"], slack)
                entry["tns"] += slack
                entry["cells"] += int(row["cells"])
                entry["slvt"] += int(row["slvt_cells"])
        print(f"{mode}: {total} setup endpoints under 0 ps at SS")
        print(f"{'class':52s} {'count':>6s} {'WNS ps':>8s} {'TNS ps':>9s} {'cells':>6s} {'SLVT':>5s} {'0-50ps':>7s}")
        for name, _, _ in CLASSES:
            if name not in rows:
                continue
            entry = rows[name]
            failing = max(entry["count"], 1)
            print(f"{name:52s} {entry['count']:6d} {entry['wns']:8.1f} {entry['tns']:9.1f} "
                  f"{entry['cells'] / failing:6.1f} {entry['slvt'] / failing:5.1f} {entry['near']:7d}")
        print()


if __name__ == "__main__":
    sys.exit(main())
