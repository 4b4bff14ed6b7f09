# Nadir-EMT

Nadir-EMT is the exact-match flow table of one switch-pipe stage: 2,048 entries in two cuckoo tables of four
ways over eight 256 x 128 SRAM banks, one lookup a cycle with hit and a 16-bit action pointer six cycles after
the key, and an insertion engine with a three-level breadth-first displacement search, a move sequencer and a
twelve-entry stash. It is built in ASAP7 at 900 MHz and placed 64 times on the switch, and as a 1 GHz grade
(release 1.2) that drops into the same 64 places. Release 1.3 is the grade's layout with a metal-only fix
made from its spare cells, signed off at both clocks. Release 2.0 is release 1.3's function on a new layout
with gated macro and register clocks: 28.1% less power on the sustained run, one layout signed off at
1.000 ns and 1.111 ns in release 1.3's outline, pins and bumps (see "Release 2.0" below).

![Routed layout of release 2.0 (make r2-picture, from the 8_skew layout judged in r2_rec5)](runs/layout_r2.png)

## Releases

Releases 1.0 to 1.3 and 2.0 are signed off. [doc/releases.rst](doc/releases.rst) gives the history of each with its runs.

| Release | Commit | Change | Sign-off |
|---|---|---|---|
| 1.0 | 01662ce | The signed-off block at 900 MHz | `make signoff` (`signoff_r5`) and `--release` (`release_1_0`): SIGNOFF PASS |
| 1.1 | c936e5f | ECO 1: parity of every word a lookup reads sets `result_error` and counts in LOOKUP_ERRORS | `make signoff` (`signoff_r6`) and `--release` (`release_1_1`): SIGNOFF PASS |
| 1.2 | f9b4496 | The 1 GHz grade: release 1.1 at a 1.000 ns core clock in the same outline and pins, with spare cells | `make signoff` of all three levels (`signoff_r7`) and `--release` (`release_1_2`): SIGNOFF PASS |
| 1.3 | 5c07997 | ECO 2 in metal on the grade's layout: a way with odd parity is never free, for 1 GHz and 900 MHz | `make signoff` of all five configurations (`signoff_r8`, `signoff_r9`) and `--release` (`release_1_3`): SIGNOFF PASS |
| 2.0 | 8db718a | Power recovery: release 1.3's function with clock gates on the nine macros and the idle register groups and the stash compare held still while the stash is empty, one new layout for 1 GHz and 900 MHz, 29.49 / 26.61 mW against 41.02 / 37.04 mW | `make signoff` of all seven configurations (`signoff_r10`) and `--release` (`release_2_0`): SIGNOFF PASS |

## Targets and results

Each release column names the sign-off runs that gave its figures, and the bench figures come from the same
runs. `signoff_r5` repeated 1.0's figures to the last digit, and `signoff_r6`, `signoff_r7` and `signoff_r8`
those of 1.1, 1.2 and 1.3 within the record check's 2%. The benches of 1.2 and 1.3 run at 1.0 ns. The Source
column names the sign-off check, own check, bench run or script behind a row. Release 2.0's figures are in its own section
below.

| Target | Limit | Source | Release 1.0 (`signoff_r4`) | Release 1.1, ECO 1 (`eco1_r2`) | Release 1.2, 1 GHz grade (`signoff_r7`, `g1_record`) | Release 1.3, ECO 2, 1 GHz / 900 MHz (`e2_record` / `e2_900_rec`, own checks `e2_own`) |
|---|---|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with OCV | 1.111 ns (1.2: 1.000 ns), WNS at least 0 | sign-off | +31.9 ps func, +31.9 ps mbist, +1,024.0 ps shift; TNS 0 | +31.9 ps func, +31.9 ps mbist, +1,024.0 ps shift; TNS 0 | 1.000 ns: +17.1 ps func, +17.1 ps mbist, +924.1 ps shift; TNS 0 | 1.000 ns: +15.9 ps func, +15.9 ps mbist, +924.1 ps shift; 1.111 ns: +126.9, +126.9, +1,035.1 ps; TNS 0 |
| Setup at TT / FF (func) | at least 0 | sign-off | +249.3 / +299.9 ps | +249.1 / +299.9 ps | +142.8 / +194.2 ps | +142.3 / +194.3 ps; 1.111 ns: +253.3 / +305.2 ps |
| Hold, every mode, SS / TT / FF | at least 0 | sign-off | +16.7 / +16.5 / +9.5 ps, TNS 0 | +16.7 / +16.5 / +9.5 ps, TNS 0 | +23.1 / +16.5 / +7.2 ps, TNS 0 | +23.1 / +16.5 / +7.3 ps, TNS 0, at both clocks |
| Hold at the scan inputs, shift, SS / TT / FF | at least 0 | sign-off | +59.0 / +44.9 / +37.5 ps | unchanged: the ECO touches no scan-input net | +68.8 / +52.0 / +39.5 ps | +68.5 / +52.0 / +39.5 ps at 1 GHz |
| Lookup latency | at most 7 cycles | bench `lookup_line_rate` | 6 cycles | 6 cycles | 6 cycles | 6 cycles |
| Insert throughput at 90% fill, lookups at line rate | at most 112 cycles an insert | bench `sustained` | 44 | 44 | 46 | 46 / 44 |
| Lookups lost | 0 | bench `sustained` | 0 | 0 | 0 | 0 |
| Outline | 53% utilization, aspect at most 1.25, die at most 31,503.1 um2 | sign-off | 52.3% routed; die 160.272 x 196.560 um (31,503.1 um2), core 158.112 x 194.400 um, aspect 1.23 | as 1.0, 52.3% routed; frozen check: 0 changes to ports, pins, pin order, outline, clock tree, placement | release 1.1's die and core, 52.5% routed; frozen check: 0 changes to ports, pins, pin order, outline | the grade's die and core; frozen check against 1.2: 0 changes to ports, pins, pin order, outline, clock tree, base layers (1 GHz) |
| Keep-out | 24 x 24 um at the northeast corner | sign-off, own check `lef-abstract` (1.2) | hard blockage on every layer, free in the LEF abstract | as 1.0; abstract equal to 1.0's | as 1.1; abstract and pin table equal to 1.1's | as 1.2; abstract and pin table equal to 1.2's (1 GHz) |
| Vt mix | SLVT at most 28% of cells | own check `vt-mix` | 0.1% | 0.1% | 0.4% (111 cells): 0.0% after placement and the tree, 0.1% after routing, 78 cells in the ECO round | 0.4% (111 cells), none swapped |
| Scan | 16 balanced chains | own check `scan-shift` | 16 chains of 250 to 251 flops, 3 lockup latches; shift simulated through every chain | as 1.0, shift simulated through every chain | as 1.0, spare cells outside the chains; shift simulated through every chain | as 1.2, shift simulated through every chain |
| Static IR drop at 1.25 x peak | 3% per rail | sign-off, own check `ir-map` (1.2) | VDD 1.50%, VSS 1.70% (1.36% at peak, 9.5 mV); maps in `runs/ir_map_*.png` | VDD 1.50%, VSS 1.70% (1.36% at peak, 9.5 mV) | VDD 1.66%, VSS 1.87% (1.49% at peak, 10.5 mV) | VDD 1.66%, VSS 1.87% (1.33% / 1.50% at peak); at 900 MHz 1.50% / 1.69% (1.20% / 1.35% at peak) |
| Power at the sustained run | estimate | sign-off | 37.1 mW, of which macros 27.8 mW | 37.1 mW, of which macros 27.8 mW | 41.0 mW at 1 GHz, of which macros 30.8 mW | 41.0 mW at 1 GHz, 37.0 mW at 900 MHz |
| Signal layers | M1 to M7, M8 and M9 power only | sign-off | signals on M2 to M7 | signals on M2 to M7 | signals on M2 to M7 | signals on M2 to M7 (1 GHz) |
| DRC, LVS, router | clean | sign-off | 0 markers, pass, 0 violations | 0 markers, pass, 0 violations | 0 markers, pass, 0 violations | 0 markers, pass, 0 violations |
| Data slew, capacitance, fanout | Liberty's limits | sign-off | no violation | no violation | no violation | no violation (1 GHz) |
| Clock pin slew at TT | 60 ps | sign-off | 41.4 ps | 41.4 ps | 35.4 ps | 35.4 ps (1 GHz) |
| Buffer at every port | all switching ports | sign-off | every port | every port | every port | every port (1 GHz) |
| Macro clock lead at FF | banks at least 45 ps, queue at least 20 ps | own check `clock-trees` | banks 70.0 ps and more, queue 32.9 ps (write clock) and 41.2 ps (read clock) | as 1.0 (clock tree frozen), own check passes | banks 45.6 to 77.5 ps, queue 35.6 ps (write clock) and 50.6 ps (read clock) | as 1.2 (clock tree frozen): banks 45.6 to 77.5 ps, queue 35.6 / 50.6 ps |
| MBIST on the final netlist | passes | sign-off, gate-level `mbist` run | passes, with a stuck bit planted in each of the nine macros in turn (banks 0 to 7, then the queue) and reported by the controller | passes with the same nine planted faults | passes at 1.0 ns with the same nine planted faults | passes at 1.0 and 1.111 ns with the same nine planted faults |
| Cell count | at most 52,000 | sign-off | 23,597 logic cells at STASH_DEPTH 12 | 23,785 logic cells in the synthesis of the patched RTL; layout: release 1.0's cells and 8 tie cells | 23,785 logic cells, release 1.1's netlist byte for byte; 30,457 placed cells, 546 of them spares | 23,686 logic cells in the synthesis of the patched RTL; layout: the grade's 30,457 cells, 16 spares reconnected (1 GHz) |
| Parity of every word a lookup reads (1.1) | specified rule | bench `delete_modify`, `lookup_line_rate`, `insert_paths`, `mbist` | n/a | every case passes; the cases in which the rules differ fail on 1.0's RTL | as 1.1, bench at 1.0 ns | as 1.1, bench at 1.0 ns |
| ECO size (1.1) | no release cell moved or removed | check `frozen` | n/a | 8 cells added, 0 removed, 0 resized, 0 moved; 25 nets routed | n/a | 0 cells added, 0 removed, 0 resized, 0 moved; 36 nets routed (1 GHz) |
| ECO routing time (1.1) | minutes | `make eco1`, `make eco2` | n/a | 125 s of detailed routing, 379 s for the ECO layout | n/a | 103 s for the edit, global route and pin access, 229 s for the route (193 s of detailed routing) |
| Spare cells (1.2) | evenly spread, inputs tied, outputs open, dont_touch, outside the chains | specification, "Spare cells" | n/a | n/a | 42 groups of 12 gates and a tie cell on a 20 um grid, 546 cells, 48.4 um2 | 16 used (an INVx2 and a NOR2x1 for each bank, from groups 0, 4, 8 and 12), 530 left |
| Leakage of the standard cells at SS (1.2) | reported | `grade1g/leakage.tcl` | n/a | 320.4 uW | 334.1 uW, 9.0 uW of it in SLVT cells | not measured; the grade's cells, none swapped |
| Odd-parity way never free (1.3) | specified rule | bench `stash_full_retry`, `insert_paths`, `delete_modify` (`runs/015_eco2.rst`) | n/a | n/a | n/a | every case passes at 1.0 and 1.111 ns; the three runs with the new cases fail on 1.2's RTL |
| Masks changed (1.3) | metal only, as few as the route allows | check `frozen` | n/a | n/a | n/a | M1 to M7 and V1 to V6; V7, M8, V8, M9, V9 and the pad layer unchanged (1 GHz) |

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run --only lock,design,bench,coverage,mutants` on release 1.0 and on release 2.0's sources, `--only lock,design,bench` on the patched sources of ECO 1 and ECO 2 (ECO 2's at 1.0 ns), the flow through placement of release 1.0 and of release 2.0, `signoff run --early` on each placed database, the floorplan and scan check on each, and the case in which the standard-cell power check must fail. The frozen levels between 1.0 and 2.0 keep their bench alone, and the grade's placement is left to `make signoff`, since release 2.0's runs the same stage scripts and settings. `.ci/run` calls it. |
| `make bench`, `make model` | The twelve testbench runs in Verilator, and the Murphi models of the move sequence and the move step search on the RTL (rumur and Verilator, outside CI) |
| `make synth`, `make place`, `make route`, `make finish` | The flow stage by stage, each saving a database under `build/nadir_emt/`. A stage runs again when the content of its inputs changes, not their dates, and `build/` may be a link to a cache folder |
| `make eco` | The ECO round on the finished layout: delay cells where hold in either mode is under 10 ps, a reroute of their nets and their neighbours' alone, then a swap of LVT cells to SLVT on setup paths and slow nets (`runs/008_eco_reroute.rst`); sign-off judges its layout |
| `make grade1g-place`, `make grade1g-cts`, `make grade1g-route`, `make grade1g` | The grade's flow through placement, the clock tree, routing and its ECO round, in `build/grade1g/root` with the release's stage scripts, the grade's constraints and `grade1g/settings.mk`; databases under `build/grade1g/nadir_emt/`. `make grade1g-gap` times release 1.1's layout under the grade's constraints and sorts the setup endpoints under +50 ps by class (`runs/014_grade_1ghz.rst`) |
| `make eco1` | ECO 1 on the layout of release 1.0: patches the RTL and testbench into `build/eco1/src`, edits the netlist and places its cells without moving any other, routes the changed nets alone, then the release's extraction, Vt swap and streaming (`runs/013_eco1.rst`) |
| `make eco2`, `make eco2-picture` | ECO 2 on the grade's layout: patches the RTL and testbench into `build/eco2/src` after ECO 1's patches, reconnects an inverter and a NOR2 of the nearest spare group to each bank's free register, routes the 36 changed nets with every other net held, extracts, times the changed endpoints before and after, and streams the GDS (`runs/015_eco2.rst`); the picture of the changed nets, `runs/layout_eco2.png` |
| `make signoff` | Every release level: the layouts of release 1.0 and of the grade side by side, then `make signoff-release` (the hand-off views, the sign-off command, the own checks (Vt mix, clock trees, scan shift, IR map, LEF abstract, timing models against sign-off), `make handoff-ir` and the four-state check on the final netlist) beside `make signoff-grade1g` (the same on the grade), then the levels derived from those layouts two at a time: `make signoff-eco1` (the same on the ECO 1 layout), `make signoff-eco2` (ECO 2 at 1 GHz with the own checks, the IR hand-off and the four-state check) and `make signoff-eco2-900` (ECO 2 at 900 MHz under release 1.x's limits with the Vt, clock-tree, scan and IR own checks); release 2.0's layout is built while release 1.0 and the grade are judged, and `make signoff-r2` and `make signoff-r2-900` judge it with its own checks, the standard-cell power check, the co-simulation with 1.3 and the four-state check |
| `make r2`, `make r2-skew`, `make r2-handoff`, `make r2-picture` | Release 2.0: its layout in `build/release2/root` through the ECO round, the port clock skew ECO that gives the signed-off `8_skew` layout, its hand-off views with the 900 MHz constraints, and `runs/layout_r2.png`; `make r2-cosim` compares its RTL with 1.3's at every port, `make power-breakdown` breaks down 1.3's and 2.0's power |
| `make handoff` | The hand-off views of all five levels, under `build/handoff/`, `build/eco1/handoff/`, `build/grade1g/handoff/`, `build/eco2/handoff/` and `build/release2/handoff/`: GDS, LEF abstract with the keep-out free, Liberty at the slow and fast corners, netlist without physical-only cells, SPEF, one stand-alone SDC per mode, pin table, clock insertion delays and scan chain order. The abstract, the Liberty views and the pin table are committed under `views/`, `views/eco1/`, `views/grade1g/`, `views/eco2/` and `views/r2/`, and sign-off compares them with the ones just built. `make eco1-handoff`, `make grade1g-handoff` and `make eco2-handoff` write one level's views, and `make handoff-ir` copies the IR map at 1.25 times peak into `build/handoff/ir/` after a sign-off run |
| `make paths`, `make grade1g-paths RUN=name` | The worst setup path of each mode at SS and the worst hold path at FF of a sign-off run, to `runs/paths.txt`, or of the grade to `runs/paths_1ghz.txt` |
| `make congestion`, `make power-sources` | The global-route congestion map of the clock-tree database, and the bump feed points that sign-off reads, written after the die or bump plan moved |

| Folder | Content |
|---|---|
| `rtl/`, `sim/` | SystemVerilog, one module per file; simulation models of the two macros and the clock-gate cell, and the fault package |
| `tb/`, `tests/`, `model/` | Testbench, generated case files and their generator, the four-state check, the floorplan check, the own sign-off checks; Python reference model and the Murphi models |
| `constraints/`, `flow/` | SDC of the `func`, `shift` and `mbist` modes of release 1.x (the grade's are written from them into `build/grade1g/constraints/`); Yosys and OpenROAD scripts, one per stage |
| `eco/`, `grade1g/` | ECO 1 and ECO 2, each with its RTL and testbench patches, netlist edit, route of the changed nets and make rules, and the route with every other net held, which both share; the grade's stage settings, make rules, the writers of its design description and constraints, the spare cells, the gap study and the leakage and Liberty comparisons |
| `signoff/`, `views/` | Sign-off configuration, the locked limits, the bump feed points and the list of open items; the committed hand-off views of release 1.0, and under `views/eco1/`, `views/grade1g/` and `views/eco2/` those of releases 1.1, 1.2 and 1.3, under `views/r2/` those of release 2.0 |
| `doc/`, `runs/` | Specification, interface, design review, integration notes, release history; table of runs, a record of each run that decided something, pictures and report excerpts |

## Release 2.0

Release 2.0 is release 1.3's function, cycle for cycle at every port, with clock gates in front of the nine
macro clock pins and of the bank slice and stage 1 registers, the other-bucket hash input held at zero on
lookups, and the stash compare key held at zero while the stash is empty (specification, "Release 2.0").
Its sources are release 1.3's patched copy with one more patch, `release2/rtl.patch`, which is all that it
changes against 1.3; `make r2-src` writes them to `build/release2/src`. Its layout is built by `make r2` in
`build/release2/root` with the release's stage scripts, the grade's settings and `release2/settings.mk`,
and finished by `make r2-skew`, an ECO that sizes one clock leaf down for the port clock skew limit
(`release2/skew_eco.tcl`). `signoff/nadir_emt_r2.toml` and `nadir_emt_r2_900.toml` judge that layout
(`8_skew`) at 1.000 ns and 1.111 ns. `make power-breakdown` breaks the power of release 1.3 and 2.0 down by
group, unit and register (`runs/016_power_breakdown.rst`), `make r2-cosim` compares both releases' RTL at
every port, and `make r2-picture` draws the layout. Its worst paths are in `runs/paths_r2.txt`, and its
hand-off views in `views/r2/` (abstract and pin table equal 1.3's). The run record is
`runs/017_release_2_0.rst`; the figures below come from the third layout at 4092a26, judged by
`signoff run --record` (`r2_rec5`, `r2_900_rec5`) at both clocks, and by `make signoff` of all seven configurations at 8db718a (`signoff_r10`) and the release bars (`release_2_0`) on the same layout.

| Target | Limit | Release 2.0, 1.000 ns / 1.111 ns (`r2_rec5` / `r2_900_rec5`) |
|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS at both clocks |
| Power on the sustained run, TT | 34.8 mW / 31.4 mW (15% below 1.3) | 29.49 mW / 26.61 mW, 28.1% below 1.3's 41.02 / 37.04 mW; the macros' 20.70 / 18.70 mW are an estimate on the kit's views |
| Standard cells' power | 9.190 / 8.272 mW (10% below 1.3) | 8.788 / 7.908 mW, 13.9% and 14.0% below 1.3's 10.211 / 9.191 mW (own check `cell_power`) |
| Setup at SS, func / mbist / shift | at least 0 | +15.6 / +26.1 / +942.9 ps; +126.6 / +137.1 / +1,053.9 ps; TNS 0 |
| Hold, SS / TT / FF | at least 0 | +21.3 / +23.5 / +13.8 ps func; shift at FF +4.4 ps (three `csr_addr` inputs) |
| Port clock skew, clock-pin slew at TT | 50 ps, 60 ps | 48.8 ps, 47.5 ps |
| Static IR drop | 3% per rail at 1.25 x peak | VDD 1.29%, VSS 1.64% at 1.25 x peak (own check `ir-map`, `signoff_r10`); 1.17% / 1.48% at 900 MHz; sign-off's drop at peak 1.32% / 1.19% |
| Macro clock lead at FF | banks 45 ps, queue 20 ps | banks 58.0 to 77.2 ps, queue 39.4 / 40.0 ps (own check `clock-trees`, which also passes the ring tree at -14.7 ps against 22.3 ps at FF) |
| Outline, keep-out, pins, pin order, bumps | release 1.3's | frozen check against 1.3's final layout passes; LEF abstract and pin table equal 1.3's |
| Bench, coverage, mutants | every run passes | 12 runs at 1.0 and 1.111 ns (46 / 44 cycles an insert, 0 lookups lost); 99.8% lines, 98.9% branches; mutants 29 of 30 and 19 of 20 |
| Co-simulation with release 1.3 | every output equal in every cycle | 4 runs of 130,000 core cycles, no difference (`make r2-cosim`) |
| MBIST on the final netlist, DRC, LVS, equivalence, router | pass | pass at both clocks |
| SLVT, cells | at most 28%; 52,000 | 0.3% (87 of 34,170 cells, own check `vt-mix`); 25,319 logic cells in synthesis |

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module,
Python 3 and, for `make model`, rumur from Debian and Verilator. The ASAP7 platform is read in place from
`$FLOW_HOME/platforms/asap7`.

## Open

Release 2.0 leaves these weaknesses, each in its run record (`runs/017_release_2_0.rst`):

- The ECO round's reroute over the whole die does not converge on release 2.0's layouts (473 markers on the
  first, 462 after three passes on the third) for a cause not traced, so release 2.0 keeps 4 ps of ECO hold
  margin and three shift-mode inputs (`csr_addr[1]`, `[3]`, `[4]`) hold with +4.4 ps at FF.
- The port clock skew is 48.8 ps against 50 ps after the skew ECO, and the skew ECO names the one leaf
  buffer of this layout that it sizes down; the clock-tree stage does not aim at the port registers' mean.
- The clock network draws 2.267 mW, 27.7% more than 1.3's: the macro gates, the gate roots and the longer
  ring chain. The latest result output comes 166.5 ps later at SS than in 1.3, inside its budget.

Nothing is open in `signoff/pending`, which holds no `tool:` row. These items of release 1.3 stay open, in release 2.0 too where they apply, and
[doc/releases.rst](doc/releases.rst) gives each with its figures and cause:

- E1-2 and E1-3, which need flip-flops that the spare cells lack, and E2-9, the combinational half of E1-3.
- An upset in an empty way raises `result_error` until the next clear (E2-2). No bench case plants it, and
  the new cases' stuck bit is taken away once the engine writes the word.
- The 900 MHz level has constraints of its own but the 1 GHz Liberty views. ECO 2 changed every mask from M1
  to M7 and V1 to V6.
- Two mutants survive. The sustained run, which gives the power workload, has stash retries off.
- Hold repair before routing carries margin for a wire estimate about twice the extracted capacitance.
- The release's ECO round reroutes over the whole die and can stop with DRT-1231. The held-net route of ECO 1
  and ECO 2 takes pin access over the whole die and leaves held metal unchecked against held metal.
- The timing models read input hold up to 35.5 ps better than sign-off (integration notes, "Comparison with
  sign-off"), and the MBIST end is taken from the first lookup let through after the run.
- Bank 5's clock leads by 45.6 ps at FF, 0.6 ps above its need. In the grade's sign-off the ring inputs (hold
  +7.5 ps at FF) and the command inputs (setup +47.7 ps at SS) are the tightest ports.
- The sustained run counts 46 cycles an insert at 1.0 ns against 44 at 1.111 ns, for a cause not traced.
