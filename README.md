# Nadir-EMT

Nadir-EMT is the exact-match flow table of one switch-pipe stage: 2,048 entries in two cuckoo tables of four
ways over eight 256 x 128 SRAM banks, one lookup a cycle with hit and a 16-bit action pointer six cycles after
the key, and an insertion engine with a three-level breadth-first displacement search, a move sequencer and a
twelve-entry stash. It is built in ASAP7 at 900 MHz and placed 64 times on the switch, and as a 1 GHz grade
(release 1.2) that drops into the same 64 places. Release 1.3 is the grade's layout with a metal-only fix
made from its spare cells, signed off at both clocks.

![Routed layout](runs/layout.png)

**Release 1.0** is commit 01662ce, the signed-off block. `make signoff` in a clean clone of that commit gave
SIGNOFF PASS with every own check and the four-state check passing (run `signoff_r5`), and
`signoff run signoff/nadir_emt.toml --release` on the same layout gave SIGNOFF PASS (run `release_1_0`,
`runs/012_release_1_0.rst`).

**Release 1.1** is commit c936e5f: ECO 1 on the layout of release 1.0, in which a lookup flags odd parity in
any of the eight words that it reads, so an upset that stops a way from matching is seen. The frozen RTL,
testbench and stage scripts of 1.0 are unchanged; the RTL and testbench changes are patches in `eco/eco1/`,
and the ECO adds eight tie cells and routes 25 nets without moving any cell of 1.0. `make signoff` in a clean
clone of c936e5f built and judged both levels (run `signoff_r6`: SIGNOFF PASS at both configurations, with every own check and the four-state check passing on both layouts), and
`signoff run signoff/nadir_emt_eco1.toml --release` gave SIGNOFF PASS (run `release_1_1`,
`runs/013_eco1.rst`). Nothing is open in `signoff/pending`. The engine's own handling of a word with odd parity
is unchanged from 1.0 and stays open (see Status).

**Release 1.2** is commit f9b4496: the 1 GHz grade, release 1.1's RTL and function at a 1.000 ns core clock in
release 1.1's outline, keep-out, pins, pin order and bumps, with its own placement, clock tree and 546 spare
cells. The grade's layout stages are the release's scripts run in `build/grade1g/root` with the grade's
constraints and `grade1g/settings.mk`. `make signoff` in a clean clone with an empty build folder built and
judged all three levels (run `signoff_r7`: SIGNOFF PASS at each of the three configurations, with every own
check and the four-state check passing on each layout), and `signoff run signoff/nadir_emt_1ghz.toml --release`
gave SIGNOFF PASS (run `release_1_2`, `runs/014_grade_1ghz.rst`). The clean clone was of 8ae2fe7 and was
moved to f9b4496, which adds only the grade's row of recorded figures, before the grade's sign-off began. The
grade meets 1.000 ns with +17.1 ps of setup at SS and +7.2 ps of hold at FF, with 0.4% SLVT cells, a static
drop of 1.66% (VDD) and 1.87% (VSS) at 1.25 times its peak power of 41.0 mW, and 23,785 logic cells
(30,457 placed, 546 of them spares). The RTL is release 1.1's, unchanged.

**Release 1.3** is commit 5c07997: ECO 2 on the grade's layout, in which a way whose word has odd parity is
never free to the insertion engine, so an upset that clears a valid bit no longer lets an insert write over
the key (design review E1-1). The RTL and testbench changes are patches in `eco/eco2/` applied after ECO 1's,
and the change is made in metal alone: an inverter and a NOR2 from the spare cells for each bank, 36 nets
routed again with every other net held, and no cell added, removed, resized or moved
(`runs/015_eco2.rst`). The same layout is signed off at 1 GHz (`signoff/nadir_emt_eco2.toml`) and under
release 1.x's limits at 900 MHz (`signoff/nadir_emt_eco2_900.toml`), so release 1.3 serves both parts.
`make signoff` in a clean clone with an empty build folder built and judged all five configurations (run
`signoff_r8`: SIGNOFF PASS at each, with every own check and the four-state check passing), and
`signoff run signoff/nadir_emt_eco2.toml --release` gave SIGNOFF PASS (run `release_1_3`). In
`signoff_r8` the release's ECO round was killed once by the out-of-memory killer while other jobs shared
the machine; the run's next step built it again, but its exit status is 1 (`runs/015_eco2.rst`).
`make signoff` again in that clone at 9b35767 (run `signoff_r9`) ran no stage again, judged all five
configurations with the same verdicts and exited with status 0. E1-2 and E1-3 stay open (see Status).

## Releases

| Release | Commit | What it changed | Sign-off |
|---|---|---|---|
| 1.0 | 01662ce | The signed-off block | `make signoff` (`signoff_r5`) and `--release` (`release_1_0`): SIGNOFF PASS |
| 1.1 | c936e5f | ECO 1: parity of every word a lookup reads sets `result_error` and counts in LOOKUP_ERRORS | `make signoff` (`signoff_r6`) and `--release` (`release_1_1`): SIGNOFF PASS |
| 1.2 | f9b4496 | The 1 GHz grade: release 1.1 at a 1.000 ns core clock in the same outline and pins, with spare cells | `make signoff` of all three levels (`signoff_r7`) and `--release` (`release_1_2`): SIGNOFF PASS |
| 1.3 | 5c07997 | ECO 2 in metal on the grade's layout: a way with odd parity is never free; signed off at 1 GHz and at 900 MHz | `make signoff` of all five configurations (`signoff_r8`, `signoff_r9`) and `--release` (`release_1_3`): SIGNOFF PASS |

## Targets and results

Release 1.0 figures come from its layout, built by `make signoff` from a fresh clone of 87104fd with an empty
build folder (run `signoff_r4`, `runs/011_fourth_layout.rst`). No input of a layout stage has changed since, and
`signoff_r5`, `make signoff` in a clean clone of the release commit on that build folder, ran only the sign-off
command and the checks and gave the same figures to the last digit. Release 1.1 figures come from the ECO 1
layout in sign-off run `eco1_r2` (`signoff run --record` on that layout), which `signoff_r6` repeated within
the record check's 2%. Release 1.2 figures come from the grade's layout as `make signoff` built it from a
clean clone with an empty build folder (run `signoff_r7`), judged by `signoff run --record` (run `g1_record`)
and by `signoff_r7` itself within the record check's 2%. Release 1.3 figures come from the ECO 2 layout judged
by `signoff run --record` at both clocks (runs `e2_record` and `e2_900_rec`; the 1 GHz figure first, the
900 MHz one after it where they differ) and by `signoff_r8` within the record check's 2%, and its own-check figures from the own checks on that
layout (run `e2_own`, repeated in `signoff_r8` with the same figures). Bench figures come from the same runs; the grade's and 1.3's benches run at 1.0 ns.

| Target | Limit | Release 1.0 | Release 1.1 (ECO 1) | Release 1.2 (1 GHz grade) | Release 1.3 (ECO 2), 1 GHz / 900 MHz | Run |
|---|---|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with OCV | 1.111 ns (1.2: 1.000 ns), WNS at least 0 | +31.9 ps func, +31.9 ps mbist, +1,024.0 ps shift; TNS 0 | +31.9 ps func, +31.9 ps mbist, +1,024.0 ps shift; TNS 0 | 1.000 ns: +17.1 ps func, +17.1 ps mbist, +924.1 ps shift; TNS 0 | 1.000 ns: +15.9 ps func, +15.9 ps mbist, +924.1 ps shift; 1.111 ns: +126.9, +126.9, +1,035.1 ps; TNS 0 | signoff_r4; eco1_r2; signoff_r7; e2_record, e2_900_rec |
| Setup at TT / FF (func) | at least 0 | +249.3 / +299.9 ps | +249.1 / +299.9 ps | +142.8 / +194.2 ps | +142.3 / +194.3 ps; 1.111 ns: +253.3 / +305.2 ps | signoff_r4; eco1_r2; signoff_r7; e2_record, e2_900_rec |
| Hold, every mode, SS / TT / FF | at least 0 | +16.7 / +16.5 / +9.5 ps, TNS 0 | +16.7 / +16.5 / +9.5 ps, TNS 0 | +23.1 / +16.5 / +7.2 ps, TNS 0 | +23.1 / +16.5 / +7.3 ps, TNS 0, at both clocks | signoff_r4; eco1_r2; signoff_r7; e2_record, e2_900_rec |
| Hold at the scan inputs, shift, SS / TT / FF | at least 0 | +59.0 / +44.9 / +37.5 ps | unchanged: the ECO touches no scan-input net | +68.8 / +52.0 / +39.5 ps | +68.5 / +52.0 / +39.5 ps | signoff_r4; eco1_r2; signoff_r7; e2_record |
| Lookup latency | at most 7 cycles | 6 cycles | 6 cycles | 6 cycles | 6 cycles | bench `lookup_line_rate` |
| Insert throughput at 90% fill, lookups at line rate | at most 112 cycles an insert | 44 | 44 | 46 | 46 / 44 | bench `sustained` |
| Lookups lost | 0 | 0 | 0 | 0 | 0 | bench `sustained` |
| Outline | 53% utilization, aspect at most 1.25, die at most 31,503.1 um2 | 52.3% routed; die 160.272 x 196.560 um (31,503.1 um2), core 158.112 x 194.400 um, aspect 1.23 | as 1.0, 52.3% routed; frozen check: 0 changes to ports, pins, pin order, outline, clock tree, placement | release 1.1's die and core, 52.5% routed; frozen check: 0 changes to ports, pins, pin order, outline | the grade's die and core; frozen check against 1.2: 0 changes to ports, pins, pin order, outline, clock tree, base layers | signoff_r4; eco1_r2; signoff_r7; e2_record |
| Keep-out | 24 x 24 um at the northeast corner | hard blockage on every layer, free in the LEF abstract | as 1.0; abstract equal to 1.0's | as 1.1; abstract and pin table equal to 1.1's | as 1.2; abstract and pin table equal to 1.2's | signoff_r4; eco1_r2; signoff_r7, own check `lef-abstract`; e2_record |
| Vt mix | SLVT at most 28% of cells | 0.1% | 0.1% | 0.4% (111 cells): 0.0% after placement and the tree, 0.1% after routing, 78 cells in the ECO round | 0.4% (111 cells), none swapped | own check `vt-mix`; e2_own |
| Scan | 16 balanced chains | 16 chains of 250 to 251 flops, 3 lockup latches; shift simulated through every chain | as 1.0, shift simulated through every chain | as 1.0, spare cells outside the chains; shift simulated through every chain | as 1.2, shift simulated through every chain | own check `scan-shift`; e2_own |
| Static IR drop at 1.25 x peak | 3% per rail | VDD 1.50%, VSS 1.70% (1.36% at peak, 9.5 mV); maps in `runs/ir_map_*.png` | VDD 1.50%, VSS 1.70% (1.36% at peak, 9.5 mV) | VDD 1.66%, VSS 1.87% (1.49% at peak, 10.5 mV) | VDD 1.66%, VSS 1.87% (1.33% / 1.50% at peak); at 900 MHz 1.50% / 1.69% (1.20% / 1.35% at peak) | signoff_r4; eco1_r2; signoff_r7, own check `ir-map`; e2_record |
| Power at the sustained run | estimate | 37.1 mW, of which macros 27.8 mW | 37.1 mW, of which macros 27.8 mW | 41.0 mW at 1 GHz, of which macros 30.8 mW | 41.0 mW at 1 GHz, 37.0 mW at 900 MHz | signoff_r4; eco1_r2; signoff_r7; e2_record, e2_900_rec |
| Signal layers | M1 to M7, M8 and M9 power only | signals on M2 to M7 | signals on M2 to M7 | signals on M2 to M7 | signals on M2 to M7 | signoff_r4; eco1_r2; signoff_r7; e2_record |
| DRC, LVS, router | clean | 0 markers, pass, 0 violations | 0 markers, pass, 0 violations | 0 markers, pass, 0 violations | 0 markers, pass, 0 violations | signoff_r4; eco1_r2; signoff_r7; e2_record, e2_900_rec |
| Data slew, capacitance, fanout | Liberty's limits | no violation | no violation | no violation | no violation | signoff_r4; eco1_r2; signoff_r7; e2_record |
| Clock pin slew at TT | 60 ps | 41.4 ps | 41.4 ps | 35.4 ps | 35.4 ps | signoff_r4; eco1_r2; signoff_r7; e2_record |
| Buffer at every port | all switching ports | every port | every port | every port | every port | signoff_r4; eco1_r2; signoff_r7; e2_record |
| Macro clock lead at FF | banks at least 45 ps, queue at least 20 ps | banks 70.0 ps and more, queue 32.9 ps (write clock) and 41.2 ps (read clock) | as 1.0 (clock tree frozen), own check passes | banks 45.6 to 77.5 ps, queue 35.6 ps (write clock) and 50.6 ps (read clock) | as 1.2 (clock tree frozen): banks 45.6 to 77.5 ps, queue 35.6 / 50.6 ps | own check `clock-trees` |
| MBIST on the final netlist | passes | gate-level `mbist` run passes, with a stuck bit planted in each of the nine macros in turn (banks 0 to 7, then the queue) and reported by the controller | gate-level `mbist` run passes, with the same nine planted faults | gate-level `mbist` run passes at 1.0 ns with the same nine planted faults | gate-level `mbist` run passes at 1.0 and 1.111 ns with the same nine planted faults | signoff_r4; eco1_r2; signoff_r7; e2_record, e2_900_rec |
| Cell count | at most 52,000 | 23,597 logic cells at STASH_DEPTH 12 | 23,785 logic cells in the synthesis of the patched RTL; layout: release 1.0's cells and 8 tie cells | 23,785 logic cells, release 1.1's netlist byte for byte; 30,457 placed cells, 546 of them spares | 23,686 logic cells in the synthesis of the patched RTL; layout: the grade's 30,457 cells, 16 spares reconnected | signoff_r4; eco1_r2; signoff_r7; e2_record |
| Parity of every word a lookup reads (1.1) | specified rule | n/a | every case passes; the cases in which the rules differ fail on 1.0's RTL | as 1.1, bench at 1.0 ns | as 1.1, bench at 1.0 ns | bench `delete_modify`, `lookup_line_rate`, `insert_paths`, `mbist` |
| ECO size (1.1) | no release cell moved or removed | n/a | 8 cells added, 0 removed, 0 resized, 0 moved; 25 nets routed | n/a | 0 cells added, 0 removed, 0 resized, 0 moved; 36 nets routed | eco1_r2, check `frozen`; e2_record |
| ECO routing time (1.1) | minutes | n/a | 125 s of detailed routing, 379 s for the ECO layout | n/a | 103 s for the edit, global route and pin access, 229 s for the route (193 s of detailed routing) | `make eco1`; `make eco2` |
| Spare cells (1.2) | evenly spread, inputs tied, outputs open, dont_touch, outside the chains | n/a | n/a | 42 groups of 12 gates and a tie cell on a 20 um grid, 546 cells, 48.4 um2 | 16 used (an INVx2 and a NOR2x1 for each bank, from groups 0, 4, 8 and 12), 530 left | specification, "Spare cells" |
| Leakage of the standard cells at SS (1.2) | reported | n/a | 320.4 uW | 334.1 uW, 9.0 uW of it in SLVT cells | not measured; the grade's cells, none swapped | `grade1g/leakage.tcl` |
| Odd-parity way never free (1.3) | specified rule | n/a | n/a | n/a | every case passes at 1.0 and 1.111 ns; the three runs with the new cases fail on 1.2's RTL | bench `stash_full_retry`, `insert_paths`, `delete_modify`; `runs/015_eco2.rst` |
| Masks changed (1.3) | metal only, as few as the route allows | n/a | n/a | n/a | M1 to M7 and V1 to V6; V7, M8, V8, M9, V9 and the pad layer unchanged | e2_record, check `frozen` |

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module,
Python 3 and, for `make model`, rumur from Debian and Verilator. The ASAP7 platform is read in place from
`$FLOW_HOME/platforms/asap7`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run --only lock,design,bench,coverage,mutants` on release 1.0 and on the patched sources of ECO 1 and ECO 2 (ECO 2's at 1.0 ns), `--only lock,design,bench` on the 1 GHz grade (its bench at 1.0 ns; its RTL is 1.1's), the flow through placement of release 1.0 and of the grade, `signoff run --early` on each placed database and the floorplan and scan check on each. `.ci/run` calls it. |
| `make bench` | The twelve testbench runs in Verilator |
| `make model` | The Murphi models of the move sequence and the move step search on the RTL (rumur and Verilator, outside CI) |
| `make synth`, `make place`, `make route`, `make finish` | The flow stage by stage, each saving a database under `build/nadir_emt/` |
| `make eco` | The ECO round on the finished layout: delay cells where hold in either mode is under 10 ps, a reroute of their nets and their neighbours' alone, then a swap of LVT cells to SLVT on setup paths and slow nets (`runs/008_eco_reroute.rst`); sign-off judges its layout |
| `make congestion` | The global-route congestion map of the clock-tree database |
| `make signoff` | Every release level: the layouts of release 1.0 and of the grade side by side, then `make signoff-release` (the hand-off views, the sign-off command, the own checks (Vt mix, clock trees, scan shift, IR map, LEF abstract, timing models against sign-off), `make handoff-ir` and the four-state check on the final netlist) beside `make signoff-grade1g` (the same on the grade), then the levels derived from those layouts two at a time: `make signoff-eco1`, the same on the ECO 1 layout, and `make signoff-eco2` and `make signoff-eco2-900` |
| `make eco1` | ECO 1 on the layout of release 1.0: patches the RTL and testbench into `build/eco1/src`, edits the netlist and places its cells without moving any other, routes the changed nets alone, then the release's extraction, Vt swap and streaming (`runs/013_eco1.rst`) |
| `make eco1-handoff` | The hand-off views of the ECO 1 layout under `build/eco1/handoff/`, committed under `views/eco1/` |
| `make eco2` | ECO 2 on the grade's layout: patches the RTL and testbench into `build/eco2/src` after ECO 1's patches, reconnects an inverter and a NOR2 of the nearest spare group to each bank's free register, routes the 36 changed nets with every other net held, extracts, times the changed endpoints before and after, and streams the GDS (`runs/015_eco2.rst`) |
| `make eco2-handoff`, `make eco2-picture` | The hand-off views of ECO 2 under `build/eco2/handoff/`, committed under `views/eco2/`; the picture of the changed nets, `runs/layout_eco2.png` |
| `make signoff-eco2`, `make signoff-eco2-900` | ECO 2 judged at 1 GHz with the own checks, the IR hand-off and the four-state check, and at 900 MHz under release 1.x's limits with the Vt, clock-tree, scan and IR own checks |
| `make power-sources` | Writes the bump feed points that sign-off reads, after the die or bump plan moved |
| `make grade1g-gap` | Times release 1.1's layout under the grade's constraints and sorts the setup endpoints under +50 ps by class (`runs/014_grade_1ghz.rst`) |
| `make grade1g-place`, `make grade1g-cts`, `make grade1g-route`, `make grade1g` | The grade's flow through placement, the clock tree, routing, and its ECO round, in `build/grade1g/root` with the release's stage scripts, the grade's constraints and `grade1g/settings.mk`; databases under `build/grade1g/nadir_emt/` |
| `make grade1g-handoff` | The grade's hand-off views under `build/grade1g/handoff/`, committed under `views/grade1g/` |
| `make grade1g-paths RUN=name` | The grade's worst setup path of each mode at SS and worst hold path at FF to `runs/paths_1ghz.txt` |
| `make handoff` | The hand-off views of all four levels, under `build/handoff/`, `build/eco1/handoff/`, `build/grade1g/handoff/` and `build/eco2/handoff/`: GDS, LEF abstract with the keep-out free, Liberty at the slow and fast corners, netlist without physical-only cells, SPEF, one stand-alone SDC per mode, pin table, clock insertion delays and scan chain order. The abstract, the Liberty views and the pin table are committed under `views/`, `views/eco1/`, `views/grade1g/` and `views/eco2/`, and sign-off compares them with the ones just built |
| `make handoff-ir` | Copies the IR map at 1.25 times peak into `build/handoff/ir/` after a sign-off run |
| `make paths` | Writes the worst setup path of each mode at SS and the worst hold path at FF of a sign-off run to `runs/paths.txt` |

A stage runs again when the content of its inputs changes, not their dates. `build/` may be a link to a cache
folder.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | Simulation models of the two macros and the clock-gate cell, and the fault package |
| `tb/`, `tests/` | Testbench, generated case files and their generator, the four-state check, the floorplan check, the own sign-off checks |
| `model/` | Python reference model and the Murphi models |
| `constraints/` | SDC of the `func`, `shift` and `mbist` modes of release 1.x; the grade's are written from them into `build/grade1g/constraints/` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | Sign-off configuration, the locked limits, the bump feed points and the list of open items |
| `doc/` | Specification, interface, design review, integration notes |
| `views/` | The committed hand-off views of release 1.0 (generated by `make handoff`), under `views/eco1/` of release 1.1 (`make eco1-handoff`), under `views/grade1g/` of the 1 GHz grade (`make grade1g-handoff`) and under `views/eco2/` of release 1.3 (`make eco2-handoff`) |
| `eco/` | ECO 1 and ECO 2, each with its RTL and testbench patches, netlist edit, route of the changed nets and make rules; the route with every other net held, which both share |
| `grade1g/` | The 1 GHz grade: its stage settings, make rules, the writers of its design description and constraints, the spare cells, the gap study and the leakage and Liberty comparisons |
| `runs/` | Table of runs, a record of each run that decided something, pictures and report excerpts |

## Status

Figures are from `signoff_r4` and `signoff_r5` (the same layout) unless named otherwise; the grade's are
from `signoff_r7` and `g1_record` (the same layout), and release 1.3's from `e2_record`, `e2_900_rec` and
`signoff_r8` (the same layout).

Closed in release 1.0: the specification and interface, the reference model, the Murphi models of the move
sequence and the search that times each move step on the RTL under every legal key pattern, the RTL
of every unit (frozen at 5155ed4 with the outline above), the testbench (twelve runs), coverage (99.8% of
lines, 98.9% of branches), mutants (29 of 30 and 19 of 20 caught), the flow from RTL to a routed, filled and
streamed layout with an ECO round that adds cells and reroutes them, `make signoff` from a fresh clone, every
check of the sign-off command, every own check and the four-state check, the hand-off views, and the release
bars (`release_1_0`).

`make signoff` of `signoff_r4` took 7,596 s at 8 threads, with another run of the ECO round sharing the
machine during routing: synthesis 20 s, floorplan 10 s, power grid 42 s, placement 201 s, clock tree 183 s
and 39 s, routing 3,553 s, finishing 72 s, the ECO round 2,429 s (2,225 s of it adding 22 delay cells and
rerouting), then the hand-off views, the sign-off command (about 12 minutes) and the checks. The run after the
views were committed took 854 s, `signoff_r5`, in which no stage ran again, 1,309 s, and `signoff_r6`, which
judged both levels with no stage run again, 1,807 s.

Closed in release 1.1: the parity rule in the interface and specification, its review (findings E1-1 to
E1-6 in `doc/design_review.rst`), the reference model, the RTL and testbench patches (every earlier run
passes, mutants 29 of 30 and 19 of 20 caught on the patched RTL, coverage 99.8% of lines and 98.9% of
branches), the ECO on the release layout by script, a route of the changed nets alone, the ECO's sign-off
configuration with its frozen table and size goals, its hand-off views, and its release bars (`release_1_1`).

Open after release 1.1: the engine does not check parity (E1-1 to E1-3). A way whose valid bit an upset
cleared is free to the next insert into its bucket, a search can move a word with a corrupted key into the
other table, and an odd word stays until it is written over or the table is cleared. The counts made before
that stay in LOOKUP_ERRORS, and the interface states the behaviour.

Closed in release 1.2 (the 1 GHz grade): the gap of release 1.1 at 1.000 ns sorted by class (every miss in
the engine's stash and write-data paths and the BIST write data, worst -79.1 ps; `gap_r1`), the Vt plan and
its share after each stage, the grade's flow folder that runs the release's stage scripts with the grade's
constraints and settings, 546 spare cells, the grade's layout closed without an RTL change (setup +17.1 ps
at SS, hold +7.2 ps at FF, SLVT 0.4%), its hand-off views (abstract and pin table equal to 1.1's), its
sign-off configuration with the frozen table against release 1.1, CI through the grade's placement,
`make signoff` of all three levels from a clean clone with an empty build folder (`signoff_r7`, 7,831 s at 8
threads a run, with the layouts of release 1.0 and of the grade side by side; SIGNOFF PASS at each level,
every own check and the four-state check passing, release 1.0's and ECO 1's layouts byte for byte those
they were released with), and the release bars (`release_1_2`).

Closed in release 1.3 (ECO 2): the free rule of release 1.3 in the interface, the specification and the
reference model beside 1.1's, with the table manager's recovery after a parity error; its review (E2-1 to
E2-9 in `doc/design_review.rst`); the RTL and testbench patches, whose new cases run inside three of the
twelve runs and fail on release 1.2's RTL (coverage 99.8% of lines and 98.9% of branches, mutants 29 of 30
and 19 of 20 caught, the mutant on the new parity term among them); the metal-only edit by script, 16 spare
cells reconnected and 36 nets routed in 5.5 minutes with every other net held and no cell added, removed,
resized or moved; the cause of the release round's DRT-1231 stop and a pin-access check before ECO 2's
route; sign-off at 1 GHz and at 900 MHz with the frozen table against release 1.2 (ports, pins, pin order,
outline, clock tree, base layers and V7 to the pad layer unchanged); its hand-off views (abstract and pin
table equal to 1.2's); `make signoff` of every level from a clean clone with an empty build folder
(`signoff_r8`, 10,850 s, two jobs of 8 threads at a time; release 1.0's, ECO 1's and the grade's layouts
came out with the DEF they were released with) and the release bars (`release_1_3`).

Open after release 1.3: E1-2 and E1-3 stay open, because skipping an odd way in a search or cleaning it by
a command needs flip-flops that the spare cells do not have; the combinational half of E1-3 for a cleared
valid bit (E2-9) changes lookup results and puts the parity tree on the compare path, and is left for a
later release. An upset in an empty way now raises `result_error` on lookups of its bucket until the next
clear, where release 1.2 removed it at the next insert into that way (E2-2); the recovery table says that it
can wait for a planned clear. The new cases plant a stuck bit that the bench takes away once the engine
writes the word, because the bench may not reach inside the design, and the upset of an empty way has no
bench case. Only the 1 GHz timing views are written; the 900 MHz level is judged without views of its own.
Every mask from M1 to M7 and V1 to V6 changes, because the changed nets were routed again whole and their
old wires ran up to M7.

Nothing is open in `signoff/pending`.

Known weaknesses: two mutants survive (a reset term in a ring node clock-gate enable, reachable only by a
core reset shorter than the specified minimum, and the clear's start condition, which no input can reach while
the MBIST hold keeps the command port closed). The sustained run turns stash retries off, so the power
workload has no retries in it. The flow's wire estimate before routing reads about twice the extracted
capacitance on long signal wires, so every hold repair before routing carries margin for it (the scan inputs
55 ps) instead of a calibrated estimate. The release 1.0 ECO round's detailed route walks the whole die in every pass: 22
delay cells took 41 minutes of routing. ECO 1's route holds every untouched net instead and took 125 s, but
its pin access still covers the whole die, and held metal is not checked against held metal during the ECO
route (sign-off's routing and DRC checks judge the whole layout). The timing models' input margins carry the constraints' derates from release 1.0 on, but the views
still read input hold up to 35.5 ps better than sign-off's port slack (key and command inputs), because the
constraints' clock driver and its edge are not in them and the own check `liberty-ports` counts from the mean
arrival of the reference register; `doc/integration.rst` gives the parts of each difference and the margin
that an integrator holds back. The MBIST end is taken at the ports from the first lookup that the block lets
through after the run, not from a STATUS read in that cycle.

Weaknesses of the 1 GHz grade: the release's ECO round, with its 10 ps hold margin, stopped on the grade's
first layout after 27 minutes of rerouting 1,450 nets (DRT-1231 on a scan-enable pin of an untouched flop).
The cause is a cut end of that net's own wire on the pin, outside its access points, at a worker-tile edge
that the router's pass 2 set up because of markers nearby (`runs/015_eco2.rst`). The grade sets a 5 ps
margin, under which no endpoint lies, so its round adds no cell; the release round's route still rips up
untouched nets and can meet the same stop, and was not changed. Bank 5's clock leads its registers by 45.6 ps at
FF, 0.6 ps above the 45 ps that its input hold needs. The ring inputs hold by +7.5 ps at FF and the command
inputs meet setup by +47.7 ps at SS in sign-off, the tightest ports. The scan-input hold of the grade,
read from its sign-off reports, is +68.8 / +52.0 / +39.5 ps at SS / TT / FF (`signoff_r7`). The sustained run counts 46 cycles an insert
at 1.0 ns against 44 at 1.111 ns, reasoned to come from its ring accesses and reset lasting fixed times in
ns, and not traced.
