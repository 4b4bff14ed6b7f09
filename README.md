# Nadir-EMT

Nadir-EMT is the exact-match flow table bank and cuckoo insertion engine of one switch-pipe stage, built in
ASAP7. It holds 2,048 entries in two cuckoo tables of four ways over eight 256 x 128 SRAM banks, takes one
lookup a cycle with hit and a 16-bit action pointer six cycles after the key, and inserts through a
three-level breadth-first displacement search, a move sequencer and a twelve-entry stash. It is placed 64
times on the switch, and one layout serves the 900 MHz part and the 1 GHz grade (core clock 1.111 ns or
1.000 ns), with the register ring at 125 MHz and scan shift at 100 MHz, both asynchronous to the core.

![Routed layout of release 2.0, which release 2.0.1 keeps with two spare cells rewired (make r2-picture, from the 8_skew layout judged in r2_rec5)](runs/layout_r2.png)

## Releases

Release 2.0.1 is the current release, signed off at both clocks (SIGNOFF PASS in `e3_rec`,
`e3_900_rec` and `rel_2_0_1`). Releases 1.0 to 1.3 and 2.0 are signed off, each with SIGNOFF PASS in
`make signoff` from a clean clone and in `signoff run --release`. [doc/releases.rst](doc/releases.rst)
gives the history of each release with its runs and the figures of the older ones.

| Release | Commit | Change |
|---|---|---|
| 1.0 | 01662ce | The signed-off block at 900 MHz |
| 1.1 | c936e5f | ECO 1: the parity of every word a lookup reads sets `result_error` and counts in LOOKUP_ERRORS |
| 1.2 | f9b4496 | The 1 GHz grade: release 1.1 at a 1.000 ns core clock in the same outline and pins, with spare cells |
| 1.3 | 5c07997 | ECO 2 in metal on the grade's layout: a way with odd parity is never free, for 1 GHz and 900 MHz |
| 2.0 | 8db718a | Power recovery: clock gates on the nine macros and the idle register groups, the stash compare held still while the stash is empty, one new layout for both clocks (29.49 / 26.61 mW against 1.3's 41.02 / 37.04 mW) |
| 2.0.1 | 260132a | ECO 3 in metal on release 2.0's layout: `cmd_ready` is low at every edge at which the core domain is in reset, where 1.0 to 2.0 could show it high at edge 3 of a core reset and drop a command taken there without a status |

## Targets and results

Limits are the specification's and the sign-off command's, at SS, 0.63 V, 100 C with 5% OCV where the row
names no other corner. Release 2.0.1's figures come from its layout (`make eco3` at d96bb75, on release 2.0's
layout rebuilt by `make r2-skew`), judged by `signoff run --record` at 1.000 ns
(`e3_rec`) and 1.111 ns (`e3_900_rec`), and its own-check figures from `make signoff-eco3` and
`make signoff-eco3-900` (`e3_signoff`). Apart from `cmd_ready`, every figure equals release 2.0's
(doc/releases.rst, "Release 2.0").

| Target | Limit | 2.0.1 at 1 GHz | 2.0.1 at 900 MHz |
|---|---|---|---|
| Setup, worst at SS | at least 0 | +15.6 ps func (mbist +26.1 ps, shift +942.9 ps), TNS 0 | +126.6 ps func (mbist +137.1 ps, shift +1,053.9 ps), TNS 0 |
| Hold, worst | at least 0 | +4.4 ps shift at FF (three `csr_addr` inputs); func +21.3 / +23.5 / +13.8 ps at SS / TT / FF | +4.4 ps shift at FF; func +21.3 / +23.5 / +13.8 ps at SS / TT / FF |
| `cmd_ready` output, setup / hold slack | at least 0 | +157.0 ps at SS, +81.4 ps hold at FF (2.0: +228.9 / +67.3 ps), from `eco/eco3/timing.tcl` on the layout's extraction | not timed for the port alone; the same budget in a period 111 ps longer |
| Port clock skew at SS | 50 ps | 48.8 ps | 48.8 ps |
| Clock insertion delay, mean of the registers at SS / FF | reported | 378.2 / 223.2 ps (hand-off clock table) | 378.2 / 223.2 ps |
| Clock-pin slew at TT | 60 ps | 47.5 ps | 47.5 ps |
| Macro clock lead at FF (`clock-trees`) | banks 45 ps, queue 20 ps | pass, the tree is release 2.0's (banks 58.0 to 77.2 ps, queue 39.4 / 40.0 ps) | as at 1 GHz |
| Power on the sustained run at TT | 2.0: 34.8 / 31.4 mW | 29.49 mW, of which the macros' 20.70 mW is an estimate on the kit's views | 26.61 mW (macros 18.70 mW, estimate) |
| Clock network power | reported | 2.267 mW | 2.041 mW |
| Standard-cell power (`cell_power`) | 2.0: 9.190 / 8.272 mW | 8.788 mW | 7.908 mW |
| Static IR drop at 1.25 x peak (`ir-map`) | 3% per rail | VDD 1.29%, VSS 1.64% | VDD 1.17%, VSS 1.48% |
| SLVT share (`vt-mix`) | at most 28% of cells | 0.3% (87 of 34,170 cells) | 0.3% |
| DRC, LVS, router | clean | 0 markers, pass, 0 violations | 0 markers, pass, 0 violations |
| Frozen against 2.0's layout | ports, pins, pin order, outline, clock tree, base layers, V7 and up | pass; no cell added, removed, resized or moved; 5 nets routed again | pass |
| Lookup latency (bench `lookup_line_rate`) | at most 7 cycles | 6 cycles | 6 cycles |
| Insert throughput at 90% fill with lookups at line rate, lookups lost (bench `sustained`) | at most 112 cycles an insert, 0 lost | 46 cycles an insert, 0 lost | 44 cycles an insert, 0 lost |
| Coverage, mutants caught | 90% of lines and branches; 85% of 30 and 70% of 20 mutants | 99.8% of lines, 98.9% of branches; 29 of 30 and 19 of 20 mutants | the same |
| MBIST on the final netlist, equivalence | pass | pass | pass |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (`e3_rec`, `rel_2_0_1`) | SIGNOFF PASS (`e3_900_rec`) |

## Use

Clone the repository and run make from its root. Each stage saves a database under `build/`, which may be a
link to a cache folder, and runs again when the content of its inputs changes, not their dates.

| Command | What it does |
|---|---|
| `make bench` | The twelve testbench runs in Verilator |
| `make ci` | What CI runs (`.ci/run`): `signoff run --only lock,design,bench,coverage,mutants` on release 1.0's and 2.0's sources, the bench of ECO 1, ECO 2 and ECO 3, the flow through placement of releases 1.0 and 2.0 with `signoff run --early` and the floorplan and scan check, and the cases in which the standard-cell power check and ECO 3's testbench (on release 2.0's RTL, `make eco3-bench-case`) must fail |
| `make signoff` | Every release level from a clean checkout to GDS, ECOs included, judged by the sign-off command, the own checks and the four-state check. It takes hours and runs outside CI |
| `make eco`, `make eco1`, `make grade1g`, `make eco2`, `make r2`, `make r2-skew`, `make eco3`, `make r21` | The layouts of release 1.0 with its ECO round, ECO 1, the 1 GHz grade, ECO 2, release 2.0 with its skew ECO, ECO 3 (release 2.0.1), and release 2.1 |
| `make signoff-release`, `-eco1`, `-grade1g`, `-eco2`, `-eco2-900`, `-r2`, `-r2-900`, `-eco3`, `-eco3-900`, `-r21`, `-r21-900` | One level's sign-off with its own checks |
| `make handoff` | The hand-off views of every level: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF, one SDC per mode, pin table, clock insertion delays and scan chain order |
| `make model` | The Murphi models of the move sequence and the move step search, outside CI |

The project needs these installed tools: the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its
Python module, Python 3 and, for `make model`, rumur from Debian and Verilator. The ASAP7 platform is read in
place from `$FLOW_HOME/platforms/asap7`.

## Open

- One `make signoff` that builds every level, ECO 3 included, from an empty build folder has not been run.
  Its lanes (`flow/signoff_lanes.sh`) hold ECO 3's layout after release 2.0's and its two sign-offs, and the
  release's own runs (`make r2-skew`, `make eco3`, `make signoff-eco3`, `make signoff-eco3-900`) were made in
  one build folder that started empty.
- Releases 1.0 to 2.0 are frozen with the fault that ECO 3 mends: `cmd_ready` can be high at edge 3 of a
  core reset, and a command taken there gets no status. Release 2.0.1 serves both parts in 2.0's place.
- `cmd_ready` now passes one gate after its register. It can pulse high after edge 2 of a core reset, for
  up to 24.8 ps at SS and 38.9 ps at FF, where the register rises as the reset arrives (integration notes,
  "ECO 3"). ECO 3's held route changed M1 to M6 and the vias between them for five nets, and sign-off's frozen check
  holds V7 and up as 2.0's.
- Release 2.1 (`make r21`, `release21/`, run record `runs/018_release_2_1.rst`) is deferred, not signed off
  and not declared. Its RTL is release 2.0's, without ECO 3's mend. Its second layout missed the port skew
  target (41.2 ps against 40) and left one V1.S.2 marker at bank 7's clock gate. The ECO round's reroute
  failure on release 2.0's layouts is traced to the tree builder's non-default rules on the clock root nets,
  and `ECO_ROUTE_CLOCK_RULES` takes them off in release 2.1's ECO stage.

Release 2.0.1 keeps release 2.0's weaknesses, each in its run record (`runs/017_release_2_0.rst`):

- Release 2.0 keeps 4 ps of ECO hold margin, so three shift-mode inputs (`csr_addr[1]`, `[3]`, `[4]`) hold
  with +4.4 ps at FF.
- The port clock skew is 48.8 ps against 50 ps after the skew ECO, which names the one leaf buffer of this
  layout that it sizes down.
- The clock network draws 2.267 mW, 27.7% more than 1.3's: the macro gates, the gate roots and the longer
  ring chain. The latest result output comes 166.5 ps later at SS than in 1.3, inside its budget.

Nothing is open in `signoff/pending`, which holds no `tool:` row. These items of release 1.3 stay open, in releases 2.0 and 2.0.1 too where they apply, and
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
