Nadir-EMT releases
==================

Nadir-EMT is built in ASAP7 at 900 MHz and placed 64 times on the switch. Release 1.0 is the signed-off
block, and release 1.1 is ECO 1 on its layout. Release 1.2 is a 1 GHz grade of release 1.1 that drops into
the same 64 places, and release 1.3 is ECO 2, a metal-only fix made from the grade's spare cells and signed
off at both clocks. Release 2.0 is release 1.3's function on a new layout with gated clocks, at 28% less
power, signed off at both clocks, and release 2.0.1 is ECO 3 on its layout, a metal-only fix of the
command port's ready during a core reset. Releases 1.0 to 2.0 gave SIGNOFF PASS in ``make signoff`` from a
clean clone, and every release in ``signoff run CONFIGURATION --release`` on the same layout.

.. list-table::
   :header-rows: 1
   :widths: 8 10 42 20 20

   * - Release
     - Commit
     - Change
     - ``make signoff``
     - Release bars
   * - 1.0
     - 01662ce
     - The signed-off block
     - ``signoff_r5``
     - ``release_1_0``, ``signoff/nadir_emt.toml``
   * - 1.1
     - c936e5f
     - ECO 1: the parity of every word that a lookup reads sets ``result_error`` and counts in
       LOOKUP_ERRORS
     - ``signoff_r6``, both levels
     - ``release_1_1``, ``signoff/nadir_emt_eco1.toml``
   * - 1.2
     - f9b4496
     - The 1 GHz grade: release 1.1 at a 1.000 ns core clock in the same outline and pins, with spare cells
     - ``signoff_r7``, all three levels
     - ``release_1_2``, ``signoff/nadir_emt_1ghz.toml``
   * - 1.3
     - 5c07997
     - ECO 2 in metal on the grade's layout: a way with odd parity is never free. Signed off at 1 GHz and
       at 900 MHz
     - ``signoff_r8`` and ``signoff_r9``, all five configurations
     - ``release_1_3``, ``signoff/nadir_emt_eco2.toml``
   * - 2.0
     - 8db718a
     - Power recovery: clock gates on the nine macros and the idle register groups, the other-bucket hash
       and the stash compare held still, one new layout for 1 GHz and 900 MHz
     - ``signoff_r10``, all seven configurations
     - ``release_2_0``, ``signoff/nadir_emt_r2.toml``
   * - 2.0.1
     - 260132a
     - ECO 3 in metal on release 2.0's layout: ``cmd_ready`` is low at every edge at which the core domain
       is in reset. Signed off at 1 GHz and at 900 MHz
     - not run; ``e3_signoff`` (``make signoff-eco3`` and ``signoff-eco3-900``)
     - ``rel_2_0_1``, ``signoff/nadir_emt_eco3.toml``

The table of targets below gives every measured figure of releases 1.0 to 1.3 against its target, and the
section on release 2.0 gives that release's. The README gives the current release's figures. The sections
after the table give the figures that describe one release and the runs that made them.

Targets and results of releases 1.0 to 1.3
------------------------------------------

Each release column names the sign-off runs that gave its figures, and the bench figures come from the same
runs. ``signoff_r5`` repeated 1.0's figures to the last digit, and ``signoff_r6``, ``signoff_r7`` and
``signoff_r8`` those of 1.1, 1.2 and 1.3 within the record check's 2%. The benches of 1.2 and 1.3 run at
1.0 ns. The Source column names the sign-off check, own check, bench run or script behind a row. Release
2.0's figures are in its own section below.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 14 14 16 18

   * - Target
     - Limit
     - Source
     - Release 1.0 (``signoff_r4``)
     - Release 1.1, ECO 1 (``eco1_r2``)
     - Release 1.2, 1 GHz grade (``signoff_r7``, ``g1_record``)
     - Release 1.3, ECO 2, 1 GHz / 900 MHz (``e2_record`` / ``e2_900_rec``, own checks ``e2_own``)
   * - Core clock, setup at SS 0.63 V 100 C with OCV
     - 1.111 ns (1.2: 1.000 ns), WNS at least 0
     - sign-off
     - +31.9 ps func, +31.9 ps mbist, +1,024.0 ps shift; TNS 0
     - +31.9 ps func, +31.9 ps mbist, +1,024.0 ps shift; TNS 0
     - 1.000 ns: +17.1 ps func, +17.1 ps mbist, +924.1 ps shift; TNS 0
     - 1.000 ns: +15.9 ps func, +15.9 ps mbist, +924.1 ps shift; 1.111 ns: +126.9, +126.9, +1,035.1 ps; TNS 0
   * - Setup at TT / FF (func)
     - at least 0
     - sign-off
     - +249.3 / +299.9 ps
     - +249.1 / +299.9 ps
     - +142.8 / +194.2 ps
     - +142.3 / +194.3 ps; 1.111 ns: +253.3 / +305.2 ps
   * - Hold, every mode, SS / TT / FF
     - at least 0
     - sign-off
     - +16.7 / +16.5 / +9.5 ps, TNS 0
     - +16.7 / +16.5 / +9.5 ps, TNS 0
     - +23.1 / +16.5 / +7.2 ps, TNS 0
     - +23.1 / +16.5 / +7.3 ps, TNS 0, at both clocks
   * - Hold at the scan inputs, shift, SS / TT / FF
     - at least 0
     - sign-off
     - +59.0 / +44.9 / +37.5 ps
     - unchanged: the ECO touches no scan-input net
     - +68.8 / +52.0 / +39.5 ps
     - +68.5 / +52.0 / +39.5 ps at 1 GHz
   * - Lookup latency
     - at most 7 cycles
     - bench ``lookup_line_rate``
     - 6 cycles
     - 6 cycles
     - 6 cycles
     - 6 cycles
   * - Insert throughput at 90% fill, lookups at line rate
     - at most 112 cycles an insert
     - bench ``sustained``
     - 44
     - 44
     - 46
     - 46 / 44
   * - Lookups lost
     - 0
     - bench ``sustained``
     - 0
     - 0
     - 0
     - 0
   * - Outline
     - 53% utilization, aspect at most 1.25, die at most 31,503.1 um2
     - sign-off
     - 52.3% routed; die 160.272 x 196.560 um (31,503.1 um2), core 158.112 x 194.400 um, aspect 1.23
     - as 1.0, 52.3% routed; frozen check: 0 changes to ports, pins, pin order, outline, clock tree, placement
     - release 1.1's die and core, 52.5% routed; frozen check: 0 changes to ports, pins, pin order, outline
     - the grade's die and core; frozen check against 1.2: 0 changes to ports, pins, pin order, outline, clock
       tree, base layers (1 GHz)
   * - Keep-out
     - 24 x 24 um at the northeast corner
     - sign-off, own check ``lef-abstract`` (1.2)
     - hard blockage on every layer, free in the LEF abstract
     - as 1.0; abstract equal to 1.0's
     - as 1.1; abstract and pin table equal to 1.1's
     - as 1.2; abstract and pin table equal to 1.2's (1 GHz)
   * - Vt mix
     - SLVT at most 28% of cells
     - own check ``vt-mix``
     - 0.1%
     - 0.1%
     - 0.4% (111 cells): 0.0% after placement and the tree, 0.1% after routing, 78 cells in the ECO round
     - 0.4% (111 cells), none swapped
   * - Scan
     - 16 balanced chains
     - own check ``scan-shift``
     - 16 chains of 250 to 251 flops, 3 lockup latches; shift simulated through every chain
     - as 1.0, shift simulated through every chain
     - as 1.0, spare cells outside the chains; shift simulated through every chain
     - as 1.2, shift simulated through every chain
   * - Static IR drop at 1.25 x peak
     - 3% per rail
     - sign-off, own check ``ir-map`` (1.2)
     - VDD 1.50%, VSS 1.70% (1.36% at peak, 9.5 mV); maps in ``runs/ir_map_*.png``
     - VDD 1.50%, VSS 1.70% (1.36% at peak, 9.5 mV)
     - VDD 1.66%, VSS 1.87% (1.49% at peak, 10.5 mV)
     - VDD 1.66%, VSS 1.87% (1.33% / 1.50% at peak); at 900 MHz 1.50% / 1.69% (1.20% / 1.35% at peak)
   * - Power at the sustained run
     - estimate
     - sign-off
     - 37.1 mW, of which macros 27.8 mW
     - 37.1 mW, of which macros 27.8 mW
     - 41.0 mW at 1 GHz, of which macros 30.8 mW
     - 41.0 mW at 1 GHz, 37.0 mW at 900 MHz
   * - Signal layers
     - M1 to M7, M8 and M9 power only
     - sign-off
     - signals on M2 to M7
     - signals on M2 to M7
     - signals on M2 to M7
     - signals on M2 to M7 (1 GHz)
   * - DRC, LVS, router
     - clean
     - sign-off
     - 0 markers, pass, 0 violations
     - 0 markers, pass, 0 violations
     - 0 markers, pass, 0 violations
     - 0 markers, pass, 0 violations
   * - Data slew, capacitance, fanout
     - Liberty's limits
     - sign-off
     - no violation
     - no violation
     - no violation
     - no violation (1 GHz)
   * - Clock pin slew at TT
     - 60 ps
     - sign-off
     - 41.4 ps
     - 41.4 ps
     - 35.4 ps
     - 35.4 ps (1 GHz)
   * - Buffer at every port
     - all switching ports
     - sign-off
     - every port
     - every port
     - every port
     - every port (1 GHz)
   * - Macro clock lead at FF
     - banks at least 45 ps, queue at least 20 ps
     - own check ``clock-trees``
     - banks 70.0 ps and more, queue 32.9 ps (write clock) and 41.2 ps (read clock)
     - as 1.0 (clock tree frozen), own check passes
     - banks 45.6 to 77.5 ps, queue 35.6 ps (write clock) and 50.6 ps (read clock)
     - as 1.2 (clock tree frozen): banks 45.6 to 77.5 ps, queue 35.6 / 50.6 ps
   * - MBIST on the final netlist
     - passes
     - sign-off, gate-level ``mbist`` run
     - passes, with a stuck bit planted in each of the nine macros in turn (banks 0 to 7, then the queue) and
       reported by the controller
     - passes with the same nine planted faults
     - passes at 1.0 ns with the same nine planted faults
     - passes at 1.0 and 1.111 ns with the same nine planted faults
   * - Cell count
     - at most 52,000
     - sign-off
     - 23,597 logic cells at STASH_DEPTH 12
     - 23,785 logic cells in the synthesis of the patched RTL; layout: release 1.0's cells and 8 tie cells
     - 23,785 logic cells, release 1.1's netlist byte for byte; 30,457 placed cells, 546 of them spares
     - 23,686 logic cells in the synthesis of the patched RTL; layout: the grade's 30,457 cells, 16 spares
       reconnected (1 GHz)
   * - Parity of every word a lookup reads (1.1)
     - specified rule
     - bench ``delete_modify``, ``lookup_line_rate``, ``insert_paths``, ``mbist``
     - n/a
     - every case passes; the cases in which the rules differ fail on 1.0's RTL
     - as 1.1, bench at 1.0 ns
     - as 1.1, bench at 1.0 ns
   * - ECO size (1.1)
     - no release cell moved or removed
     - check ``frozen``
     - n/a
     - 8 cells added, 0 removed, 0 resized, 0 moved; 25 nets routed
     - n/a
     - 0 cells added, 0 removed, 0 resized, 0 moved; 36 nets routed (1 GHz)
   * - ECO routing time (1.1)
     - minutes
     - ``make eco1``, ``make eco2``
     - n/a
     - 125 s of detailed routing, 379 s for the ECO layout
     - n/a
     - 103 s for the edit, global route and pin access, 229 s for the route (193 s of detailed routing)
   * - Spare cells (1.2)
     - evenly spread, inputs tied, outputs open, dont_touch, outside the chains
     - specification, "Spare cells"
     - n/a
     - n/a
     - 42 groups of 12 gates and a tie cell on a 20 um grid, 546 cells, 48.4 um2
     - 16 used (an INVx2 and a NOR2x1 for each bank, from groups 0, 4, 8 and 12), 530 left
   * - Leakage of the standard cells at SS (1.2)
     - reported
     - ``grade1g/leakage.tcl``
     - n/a
     - 320.4 uW
     - 334.1 uW, 9.0 uW of it in SLVT cells
     - not measured; the grade's cells, none swapped
   * - Odd-parity way never free (1.3)
     - specified rule
     - bench ``stash_full_retry``, ``insert_paths``, ``delete_modify`` (``runs/015_eco2.rst``)
     - n/a
     - n/a
     - n/a
     - every case passes at 1.0 and 1.111 ns; the three runs with the new cases fail on 1.2's RTL
   * - Masks changed (1.3)
     - metal only, as few as the route allows
     - check ``frozen``
     - n/a
     - n/a
     - n/a
     - M1 to M7 and V1 to V6; V7, M8, V8, M9, V9 and the pad layer unchanged (1 GHz)


Release 1.0
-----------

Release 1.0 is commit 01662ce, the signed-off block at 900 MHz. ``make signoff`` in a clean clone of that
commit gave SIGNOFF PASS with every own check and the four-state check passing (run ``signoff_r5``).
``signoff run signoff/nadir_emt.toml --release`` on the same layout gave SIGNOFF PASS (run ``release_1_0``,
run record "Release 1.0").

The figures of release 1.0 come from its layout, which ``make signoff`` built from a fresh clone of 87104fd
with an empty build folder (run ``signoff_r4``, run record "Fourth layout"). No input of a layout stage has
changed since. ``signoff_r5`` is ``make signoff`` in a clean clone of the release commit on that build
folder. It ran only the sign-off command and the checks, and gave the same figures to the last digit.

``make signoff`` of ``signoff_r4`` took 7,596 s at 8 threads, with another run of the ECO round sharing the
machine during routing. After the ECO round it wrote the hand-off views and ran the sign-off command (about
12 minutes) and the checks.

========================= ==========================================================
Stage of ``signoff_r4``   Time
========================= ==========================================================
Synthesis                 20 s
Floorplan                 10 s
Power grid                42 s
Placement                 201 s
Clock tree                183 s and 39 s
Routing                   3,553 s
Finishing                 72 s
ECO round                 2,429 s, of which 2,225 s added 22 delay cells and rerouted
========================= ==========================================================

The run after the views were committed took 854 s, and ``signoff_r5``, in which no stage ran again, took
1,309 s.

Release 1.0 closed these items:

- the specification and the interface
- the reference model
- the Murphi models of the move sequence, and the search that times each move step on the RTL under every
  legal key pattern
- the RTL of every unit, frozen at 5155ed4 with the outline
- the testbench of twelve runs, with its coverage and mutant figures below
- the flow from RTL to a routed, filled and streamed layout, with an ECO round that adds cells and reroutes
  them
- ``make signoff`` from a fresh clone, with every check of the sign-off command, every own check and the
  four-state check passing
- the hand-off views and the release bars (``release_1_0``)

======================= ===========================================
Bench figure            Release 1.0
======================= ===========================================
Line coverage           99.8%
Branch coverage         98.9%
Mutants caught          29 of 30 and 19 of 20                  
======================= ===========================================

Release 1.1
-----------

Release 1.1 is commit c936e5f, ECO 1 on the layout of release 1.0. A lookup flags odd parity in any of the
eight words that it reads, so an upset that stops a way from matching is seen. The parity error sets
``result_error`` and counts in LOOKUP_ERRORS. The frozen RTL, testbench and stage scripts of 1.0 are
unchanged, and the RTL and testbench changes are patches in ``eco/eco1/``. The ECO adds eight tie cells and
routes 25 nets without moving any cell of 1.0.

``make signoff`` in a clean clone of c936e5f built and judged both levels (run ``signoff_r6``). It gave
SIGNOFF PASS at both configurations, with every own check and the four-state check passing on both layouts,
and took 1,807 s with no stage run again. ``signoff run signoff/nadir_emt_eco1.toml --release`` gave SIGNOFF
PASS (run ``release_1_1``, run record "ECO 1"). Nothing was open in ``signoff/pending``.

The figures of release 1.1 come from the ECO 1 layout in sign-off run ``eco1_r2`` (``signoff run --record``
on that layout), which ``signoff_r6`` repeated within the record check's 2%.

Release 1.1 closed these items:

- the parity rule in the interface document and the specification
- its review, with findings E1-1 to E1-6 in the design review
- the reference model
- the RTL and testbench patches: every earlier run passes, the benches catch 29 of 30 and 19 of 20 mutants
  on the patched RTL, and coverage is 99.8% of lines and 98.9% of branches
- the ECO on the release layout by script, with a route of the changed nets alone
- the ECO's sign-off configuration with its frozen table and size goals
- its hand-off views and its release bars (``release_1_1``)

After release 1.1 the engine did not check parity (E1-1 to E1-3), and its own handling of a word with odd
parity was unchanged from 1.0. A way whose valid bit an upset cleared was free to the next insert into its
bucket. A search could move a word with a corrupted key into the other table, and an odd word stayed until
it was written over or the table was cleared. The counts made before that stay in LOOKUP_ERRORS, and the
interface document states the behaviour. Release 1.3 closes E1-1, and E1-2 and E1-3 stay open.

Release 1.2, the 1 GHz grade
----------------------------

Release 1.2 is commit f9b4496, the 1 GHz grade. It is release 1.1's RTL and function at a 1.000 ns core
clock, in release 1.1's outline, keep-out, pins, pin order and bumps, and drops into the same 64 places.
The RTL is release 1.1's, unchanged. The grade has its own placement, clock tree and 546 spare cells, and
its layout stages are the release's scripts run in ``build/grade1g/root`` with the grade's constraints and
``grade1g/settings.mk``.

``make signoff`` in a clean clone with an empty build folder built and judged all three levels (run
``signoff_r7``). It gave SIGNOFF PASS at each of the three configurations, with every own check and the
four-state check passing on each layout. The clean clone was of 8ae2fe7 and was moved to f9b4496, which adds
only the grade's row of recorded figures, before the grade's sign-off began. The run took 7,831 s at 8
threads a run, with the layouts of release 1.0 and of the grade built side by side, and release 1.0's and
ECO 1's layouts came out byte for byte those they were released with. ``signoff run
signoff/nadir_emt_1ghz.toml --release`` gave SIGNOFF PASS (run ``release_1_2``, run record "The 1 GHz
grade").

The figures of release 1.2 come from the grade's layout as ``make signoff`` built it (run ``signoff_r7``),
judged by ``signoff run --record`` (run ``g1_record``) and by ``signoff_r7`` itself within the record check's
2%. Its benches run at 1.0 ns.

=========================================== ===========================================
Figure of the grade                         ``signoff_r7``, ``g1_record``
=========================================== ===========================================
Setup at SS, 1.000 ns                       +17.1 ps
Hold at FF                                  +7.2 ps
SLVT cells                                  0.4%
Peak power                                  41.0 mW
Static drop at 1.25 times peak, VDD / VSS   1.66% / 1.87%
Logic cells                                 23,785
Placed cells                                30,457, of which 546 are spares
=========================================== ===========================================

Release 1.2 closed these items:

- the gap of release 1.1 at 1.000 ns, sorted by class (run ``gap_r1``): every miss lies in the engine's
  stash and write-data paths and the BIST write data, and the worst is -79.1 ps
- the Vt plan and its share after each stage
- the grade's flow folder, which runs the release's stage scripts with the grade's constraints and settings
- 546 spare cells
- the grade's layout, closed without an RTL change
- its hand-off views, whose abstract and pin table equal 1.1's
- its sign-off configuration, with the frozen table against release 1.1
- CI through the grade's placement
- ``make signoff`` of all three levels from a clean clone with an empty build folder (``signoff_r7``), and
  the release bars (``release_1_2``)

The grade has these weaknesses:

- The release's ECO round, with its 10 ps hold margin, stopped on the grade's first layout after 27 minutes
  of rerouting 1,450 nets, with DRT-1231 on a scan-enable pin of an untouched flop. The cause is a cut end of
  that net's own wire on the pin, outside its access points, at a worker-tile edge that the router's pass 2
  set up because of markers nearby (run record "ECO 2"). The grade sets a 5 ps margin, under which no
  endpoint lies, so its round adds no cell. The release round's route still rips up untouched nets and can
  meet the same stop, and it was not changed.
- Bank 5's clock leads its registers by 45.6 ps at FF, 0.6 ps above the 45 ps that its input hold needs.
- In sign-off the ring inputs hold by +7.5 ps at FF and the command inputs meet setup by +47.7 ps at SS.
  These are the tightest ports.
- The scan-input hold of the grade, read from its sign-off reports, is +68.8 / +52.0 / +39.5 ps at SS / TT
  / FF (``signoff_r7``).
- The sustained run counts 46 cycles an insert at 1.0 ns against 44 at 1.111 ns. The difference is reasoned
  to come from its ring accesses and reset, which last fixed times in ns, and it was not traced.

Release 1.3, ECO 2
------------------

Release 1.3 is commit 5c07997, ECO 2 on the grade's layout. A way whose word has odd parity is never free to
the insertion engine, so an upset that clears a valid bit no longer lets an insert write over the key
(design review E1-1). The RTL and testbench changes are patches in ``eco/eco2/``, applied after ECO 1's. The
change is made in metal alone: an inverter and a NOR2 from the spare cells for each bank, 36 nets routed
again with every other net held, and no cell added, removed, resized or moved (run record "ECO 2"). The same
layout is signed off at 1 GHz (``signoff/nadir_emt_eco2.toml``) and under release 1.x's limits at 900 MHz
(``signoff/nadir_emt_eco2_900.toml``), so release 1.3 serves both parts.

``make signoff`` in a clean clone with an empty build folder built and judged all five configurations (run
``signoff_r8``). It gave SIGNOFF PASS at each, with every own check and the four-state check passing, in
10,850 s with two jobs of 8 threads at a time. Release 1.0's, ECO 1's and the grade's layouts came out with
the DEF they were released with. ``signoff run signoff/nadir_emt_eco2.toml --release`` gave SIGNOFF PASS (run
``release_1_3``).

In ``signoff_r8`` the release's ECO round was killed once by the out-of-memory killer while other jobs
shared the machine. The run's next step built it again, but its exit status is 1 (run record "ECO 2").
``make signoff`` again in that clone at 9b35767 (run ``signoff_r9``) ran no stage again, judged all five
configurations with the same verdicts and exited with status 0.

The figures of release 1.3 come from the ECO 2 layout, judged by ``signoff run --record`` at both clocks
(runs ``e2_record`` at 1 GHz and ``e2_900_rec`` at 900 MHz) and by ``signoff_r8`` within the record check's
2%. Its own-check figures come from the own checks on that layout (run ``e2_own``), repeated in
``signoff_r8`` with the same figures. Its benches run at 1.0 ns.

Release 1.3 closed these items:

- the free rule of release 1.3 in the interface document, the specification and the reference model,
  beside 1.1's, with the table manager's recovery after a parity error
- its review, with findings E2-1 to E2-9 in the design review
- the RTL and testbench patches, whose new cases run inside three of the twelve runs and fail on release
  1.2's RTL, with coverage of 99.8% of lines and 98.9% of branches and 29 of 30 and 19 of 20 mutants caught
  (the mutant on the new parity term among them)
- the metal-only edit by script: 16 spare cells reconnected and 36 nets routed in 5.5 minutes with every
  other net held, and no cell added, removed, resized or moved
- the cause of the release round's DRT-1231 stop, and a pin-access check before ECO 2's route
- sign-off at 1 GHz and at 900 MHz with the frozen table against release 1.2, which finds the ports, pins,
  pin order, outline, clock tree, base layers and V7 to the pad layer unchanged
- its hand-off views, whose abstract and pin table equal 1.2's
- ``make signoff`` of every level from a clean clone with an empty build folder (``signoff_r8``), and the
  release bars (``release_1_3``)

These items stay open after release 1.3:

- E1-2 and E1-3 stay open, because skipping an odd way in a search or cleaning it by a command needs
  flip-flops that the spare cells do not have. The combinational half of E1-3 for a cleared valid bit
  (E2-9) changes lookup results and puts the parity tree on the compare path, and is left for a later
  release.
- An upset in an empty way now raises ``result_error`` on lookups of its bucket until the next clear, where
  release 1.2 removed it at the next insert into that way (E2-2). The recovery table in the interface
  document says that it can wait for a planned clear.
- The new cases plant a stuck bit that the bench takes away once the engine writes the word, because the
  bench may not reach inside the design. The upset of an empty way has no bench case.
- Only the 1 GHz timing views are written, and the 900 MHz level is judged without views of its own.
- Every mask from M1 to M7 and V1 to V6 changes, because the changed nets were routed again whole and their
  old wires ran up to M7.

Release 2.0, power recovery
---------------------------

Release 2.0 is commit 8db718a. It is release 1.3's function, cycle for cycle at every port, at 15% less power
or more at each clock, on one new layout in 1.3's outline, keep-out, pins, pin order and bump sites, signed
off at 1.000 ns (``signoff/nadir_emt_r2.toml``) and at 1.111 ns under release 1.x's limits
(``signoff/nadir_emt_r2_900.toml``). Its RTL is 1.3's patched copy with ``release2/rtl.patch`` on top; the
testbench is 1.3's, unchanged. The breakdown of release 1.3's power came first (run record "Power
breakdown of release 1.3"), and each change names the line of it that it removes (specification, "Release
2.0"). The run record "Release 2.0 layout" gives the three layouts and their runs.

=================================== =================== =================== =========================
Figure (sustained run, TT)          1.3, 1.000 ns       2.0, 1.000 ns       2.0, 1.111 ns
=================================== =================== =================== =========================
Power                               41.015 mW           29.490 mW (-28.1%)  26.613 mW (1.3: 37.038)
Nine macros (estimate on the views) 30.804 mW           20.702 mW           18.704 mW
Standard cells                      10.211 mW           8.788 mW (-13.9%)   7.908 mW (1.3: 9.191)
Clock network                       1.776 mW            2.267 mW            2.041 mW
Registers                           2.597 mW            2.345 mW            2.110 mW
Logic                               5.839 mW            4.176 mW            3.758 mW
=================================== =================== =================== =========================

Figures of ``r2_rec5`` and ``r2_900_rec5`` against 1.3's ``signoff_r9``, split by ``make power-breakdown``.
The first attempt at the standard-cell target, the gates with the hash input held at zero, missed it on
two layouts (9.283 and 9.345 mW); the second, the stash compare key held at zero while the stash is empty,
met it on the third layout (8.788 mW; the stash fell from 1.051 to 0.186 mW), although the clock network
grew by 0.49 mW over 1.3's.

Release 2.0 puts clock gates in front of the nine macro clock pins and of the bank slice and stage 1
registers, holds the other-bucket hash input at zero on lookups, and holds the stash compare key at zero
while the stash is empty (specification, "Release 2.0"). ``release2/rtl.patch`` is all that it changes
against 1.3, and ``make r2-src`` writes its sources to ``build/release2/src``. ``make r2`` builds the layout
in ``build/release2/root`` with the release's stage scripts, the grade's settings and
``release2/settings.mk``, and ``make r2-skew`` finishes it with an ECO that sizes one clock leaf down for the
port clock skew limit (``release2/skew_eco.tcl``). ``signoff/nadir_emt_r2.toml`` and
``signoff/nadir_emt_r2_900.toml`` judge that layout (``8_skew``) at 1.000 ns and 1.111 ns. ``make
power-breakdown`` breaks the power of releases 1.3 and 2.0 down by group, unit and register, ``make
r2-cosim`` compares both releases' RTL at every port, and ``make r2-picture`` draws the layout. The worst
paths are in ``runs/paths_r2.txt``, and the hand-off views in ``views/r2/`` (abstract and pin table equal
1.3's).

The figures in the table below come from the third layout at 4092a26, judged by ``signoff run --record`` at
both clocks (``r2_rec5``, ``r2_900_rec5``), and by ``make signoff`` of all seven configurations at 8db718a
(``signoff_r10``) and the release bars (``release_2_0``) on the same layout.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Target
     - Limit
     - Release 2.0, 1.000 ns / 1.111 ns (``r2_rec5`` / ``r2_900_rec5``)
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS at both clocks
   * - Power on the sustained run, TT
     - 34.8 mW / 31.4 mW (15% below 1.3)
     - 29.49 mW / 26.61 mW, 28.1% below 1.3's 41.02 / 37.04 mW; the macros' 20.70 / 18.70 mW are an estimate
       on the kit's views
   * - Standard cells' power
     - 9.190 / 8.272 mW (10% below 1.3)
     - 8.788 / 7.908 mW, 13.9% and 14.0% below 1.3's 10.211 / 9.191 mW (own check ``cell_power``)
   * - Setup at SS, func / mbist / shift
     - at least 0
     - +15.6 / +26.1 / +942.9 ps; +126.6 / +137.1 / +1,053.9 ps; TNS 0
   * - Hold, SS / TT / FF
     - at least 0
     - +21.3 / +23.5 / +13.8 ps func; shift at FF +4.4 ps (three ``csr_addr`` inputs)
   * - Port clock skew, clock-pin slew at TT
     - 50 ps, 60 ps
     - 48.8 ps, 47.5 ps
   * - Static IR drop
     - 3% per rail at 1.25 x peak
     - VDD 1.29%, VSS 1.64% at 1.25 x peak (own check ``ir-map``, ``signoff_r10``); 1.17% / 1.48% at 900 MHz;
       sign-off's drop at peak 1.32% / 1.19%
   * - Macro clock lead at FF
     - banks 45 ps, queue 20 ps
     - banks 58.0 to 77.2 ps, queue 39.4 / 40.0 ps (own check ``clock-trees``, which also passes the ring tree
       at -14.7 ps against 22.3 ps at FF)
   * - Outline, keep-out, pins, pin order, bumps
     - release 1.3's
     - frozen check against 1.3's final layout passes; LEF abstract and pin table equal 1.3's
   * - Bench, coverage, mutants
     - every run passes
     - 12 runs at 1.0 and 1.111 ns (46 / 44 cycles an insert, 0 lookups lost); 99.8% lines, 98.9% branches;
       mutants 29 of 30 and 19 of 20
   * - Co-simulation with release 1.3
     - every output equal in every cycle
     - 4 runs of 130,000 core cycles, no difference (``make r2-cosim``)
   * - MBIST on the final netlist, DRC, LVS, equivalence, router
     - pass
     - pass at both clocks
   * - SLVT, cells
     - at most 28%; 52,000
     - 0.3% (87 of 34,170 cells, own check ``vt-mix``); 25,319 logic cells in synthesis


``make signoff`` (run ``signoff_r10``) judged all seven configurations at 8db718a in a clone whose build
folder was empty at cde524d. The layouts were built there by their own targets as the clone moved from
cde524d to 8db718a (release 1.0's and the grade's one after the other beside release 2.0's, then ECO 1's,
ECO 2's and release 2.0's skew ECO); ``make signoff`` then built only release 1.0's hand-off views, gave
SIGNOFF PASS at every configuration with every own check, the four-state checks, the standard-cell power
check and the co-simulation passing, and exited with status 0 after 5,253 s. The DEF of release 1.0's,
ECO 1's, the grade's and ECO 2's final layouts equals the one judged in ``signoff_r9``, byte for byte, so
the changed stage scripts leave releases 1.0 to 1.3 as released. ``signoff run signoff/nadir_emt_r2.toml
--release`` at 8db718a gave SIGNOFF PASS with the lock and record checks (run ``release_2_0``, 1,390 s at
4 jobs).

Release 2.0 closed these items:

- the breakdown of release 1.3's power by group, unit, macro and register, with its scripts
- the specification's "Release 2.0" section and its review, rows P-1 to P-11 of the design review
- the RTL patch, with the bench at both clocks, coverage of 99.8% of lines and 98.9% of branches, 29 of 30
  and 19 of 20 mutants caught, and a co-simulation against release 1.3 at every port in every cycle
- the clock-tree stage for gated macro clocks, with the lead held at every macro
- a layout that gives SIGNOFF PASS at both clocks with both power targets and the standard-cell target met
- its hand-off views, whose abstract and pin table equal 1.3's, with the 900 MHz constraints of every mode
- the grade's spare-cell plan in the new layout: 546 spare gates in 42 groups with their tie cells
- a clean build of releases 1.0 and 1.2's layouts with the changed stage scripts, equal to their release
  builds byte for byte in the DEF

These items stay open after release 2.0 (README, "Open"):

- The ECO round's whole-die reroute does not converge on release 2.0's layouts, so it keeps 4 ps of hold
  margin; three shift-mode inputs hold with +4.4 ps at FF.
- The port clock skew is 48.8 ps against 50 ps, reached by an ECO that names one leaf buffer.
- The clock network grew by 0.49 mW; the latest result output comes 166.5 ps later at SS, inside its budget.

Release 2.0.1, ECO 3
--------------------

Release 2.0.1 is commit 260132a. It is release 2.0's layout with ``cmd_ready`` held low at the pin
while the synchronized core reset is asserted, made from two of the layout's spare cells (specification,
"ECO 3"; design review E3-1 to E3-4). In releases 1.0 to 2.0 the ready register still loads at edge 2 of
a core reset, so the pin could be high at edge 3, and a command transferred there got no status. Its RTL is
release 2.0's with ``eco/eco3/rtl.patch``, and its testbench release 2.0's with ``eco/eco3/tb.patch``,
which adds the edge-3 case to ``reset_core`` and checks ``cmd_ready`` from edge 3 of every core reset.
``make eco3-src`` writes the copy, and ``make eco3-bench-case`` runs the testbench on release 2.0's RTL,
where it fails on ``cmd_ready`` alone. The run record "ECO 3" gives the edit, the route and the timing.

``make r2-skew`` rebuilt release 2.0's layout in an empty build folder, and its LEF abstract, both
Liberty views and pin table (``make r2-handoff``) equal ``views/r2`` byte for byte. ``make eco3`` then rewired one ``INVx2`` and one ``NOR2x1`` of
spare group 9 and routed five nets again with every other net held (0 violations, 74 s). The frozen check
against 2.0's ``8_skew`` passes on ports, pins, pin order, outline, clock tree and base layers, with no
cell added, removed, resized or moved and V7 and up unchanged. ``signoff run --record`` gave SIGNOFF PASS
at 1.000 ns (``e3_rec``) and 1.111 ns (``e3_900_rec``), ``make signoff-eco3`` and ``signoff-eco3-900``
passed every own check, the standard-cell power check and the four-state check (``e3_signoff``, whose
sign-off runs failed only the record check before the rows were written), and ``signoff run
signoff/nadir_emt_eco3.toml --release`` at 260132a gave SIGNOFF PASS with the lock and record checks (run ``rel_2_0_1``, 31 checks passed).

Every figure of the sign-off runs equals release 2.0's at both clocks except at ``cmd_ready``, whose setup
slack at SS falls from +228.9 to +157.0 ps and whose clock-to-output arc grows by up to 68.3 ps at SS. The
co-simulation with release 1.3 is not run for this level, because its ``cmd_ready`` differs at edge 3 of a
core reset by design. One ``make signoff`` over every level with ECO 3 in its lanes has not been run.

Weaknesses that remain
----------------------

Release 1.3 still carries these weaknesses, and nothing is open in ``signoff/pending``.

- Two mutants survive. One is a reset term in a ring node clock-gate enable, reachable only by a core reset
  shorter than the specified minimum. The other is the clear's start condition, which no input can reach
  while the MBIST hold keeps the command port closed.
- The sustained run turns stash retries off, so the power workload has no retries in it.
- The flow's wire estimate before routing reads about twice the extracted capacitance on long signal wires.
  Every hold repair before routing therefore carries margin for it (55 ps at the scan inputs) instead of a
  calibrated estimate.
- The release 1.0 ECO round's detailed route walks the whole die in every pass, and 22 delay cells took 41
  minutes of routing. ECO 1's route holds every untouched net instead and took 125 s, but its pin access
  still covers the whole die. Held metal is not checked against held metal during the ECO route, and
  sign-off's routing and DRC checks judge the whole layout.
- The timing models' input margins carry the constraints' derates from release 1.0 on. The views still read
  input hold up to 35.5 ps better than sign-off's port slack (key and command inputs), because the
  constraints' clock driver and its edge are not in them and the own check ``liberty-ports`` counts from the
  mean arrival of the reference register. The integration notes ("Comparison with sign-off") give the parts
  of each difference and the margin that an integrator holds back.
- The MBIST end is taken at the ports from the first lookup that the block lets through after the run, not
  from a STATUS read in that cycle.

Make targets at release 2.0
---------------------------

These are the make targets of releases 1.0 to 2.0. The ``make signoff`` row gives the order of its steps at
release 2.0, and the README gives the current commands.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Command
     - What it does
   * - ``make ci``
     - The test command: ``signoff run --only lock,design,bench,coverage,mutants`` on release 1.0 and on
       release 2.0's sources, ``--only lock,design,bench`` on the patched sources of ECO 1 and ECO 2 (ECO 2's
       at 1.0 ns), the flow through placement of release 1.0 and of release 2.0, ``signoff run --early`` on
       each placed database, the floorplan and scan check on each, and the case in which the standard-cell
       power check must fail. The frozen levels between 1.0 and 2.0 keep their bench alone, and the grade's
       placement is left to ``make signoff``, since release 2.0's runs the same stage scripts and settings.
       ``.ci/run`` calls it.
   * - ``make bench``, ``make model``
     - The twelve testbench runs in Verilator, and the Murphi models of the move sequence and the move step
       search on the RTL (rumur and Verilator, outside CI)
   * - ``make synth``, ``make place``, ``make route``, ``make finish``
     - The flow stage by stage, each saving a database under ``build/nadir_emt/``. A stage runs again when the
       content of its inputs changes, not their dates, and ``build/`` may be a link to a cache folder
   * - ``make eco``
     - The ECO round on the finished layout: delay cells where hold in either mode is under 10 ps, a reroute
       of their nets and their neighbours' alone, then a swap of LVT cells to SLVT on setup paths and slow
       nets (``runs/008_eco_reroute.rst``); sign-off judges its layout
   * - ``make grade1g-place``, ``make grade1g-cts``, ``make grade1g-route``, ``make grade1g``
     - The grade's flow through placement, the clock tree, routing and its ECO round, in
       ``build/grade1g/root`` with the release's stage scripts, the grade's constraints and
       ``grade1g/settings.mk``; databases under ``build/grade1g/nadir_emt/``. ``make grade1g-gap`` times
       release 1.1's layout under the grade's constraints and sorts the setup endpoints under +50 ps by class
       (``runs/014_grade_1ghz.rst``)
   * - ``make eco1``
     - ECO 1 on the layout of release 1.0: patches the RTL and testbench into ``build/eco1/src``, edits the
       netlist and places its cells without moving any other, routes the changed nets alone, then the
       release's extraction, Vt swap and streaming (``runs/013_eco1.rst``)
   * - ``make eco2``, ``make eco2-picture``
     - ECO 2 on the grade's layout: patches the RTL and testbench into ``build/eco2/src`` after ECO 1's
       patches, reconnects an inverter and a NOR2 of the nearest spare group to each bank's free register,
       routes the 36 changed nets with every other net held, extracts, times the changed endpoints before and
       after, and streams the GDS (``runs/015_eco2.rst``); the picture of the changed nets,
       ``runs/layout_eco2.png``
   * - ``make signoff``
     - Every release level: the layouts of release 1.0 and of the grade side by side, then ``make
       signoff-release`` (the hand-off views, the sign-off command, the own checks (Vt mix, clock trees, scan
       shift, IR map, LEF abstract, timing models against sign-off), ``make handoff-ir`` and the four-state
       check on the final netlist) beside ``make signoff-grade1g`` (the same on the grade), then the levels
       derived from those layouts two at a time: ``make signoff-eco1`` (the same on the ECO 1 layout), ``make
       signoff-eco2`` (ECO 2 at 1 GHz with the own checks, the IR hand-off and the four-state check) and
       ``make signoff-eco2-900`` (ECO 2 at 900 MHz under release 1.x's limits with the Vt, clock-tree, scan
       and IR own checks); release 2.0's layout is built while release 1.0 and the grade are judged, and
       ``make signoff-r2`` and ``make signoff-r2-900`` judge it with its own checks, the standard-cell power
       check, the co-simulation with 1.3 and the four-state check
   * - ``make r2``, ``make r2-skew``, ``make r2-handoff``, ``make r2-picture``
     - Release 2.0: its layout in ``build/release2/root`` through the ECO round, the port clock skew ECO that
       gives the signed-off ``8_skew`` layout, its hand-off views with the 900 MHz constraints, and
       ``runs/layout_r2.png``; ``make r2-cosim`` compares its RTL with 1.3's at every port, ``make
       power-breakdown`` breaks down 1.3's and 2.0's power
   * - ``make handoff``
     - The hand-off views of all five levels, under ``build/handoff/``, ``build/eco1/handoff/``,
       ``build/grade1g/handoff/``, ``build/eco2/handoff/`` and ``build/release2/handoff/``: GDS, LEF abstract
       with the keep-out free, Liberty at the slow and fast corners, netlist without physical-only cells,
       SPEF, one stand-alone SDC per mode, pin table, clock insertion delays and scan chain order. The
       abstract, the Liberty views and the pin table are committed under ``views/``, ``views/eco1/``,
       ``views/grade1g/``, ``views/eco2/`` and ``views/r2/``, and sign-off compares them with the ones just
       built. ``make eco1-handoff``, ``make grade1g-handoff`` and ``make eco2-handoff`` write one level's
       views, and ``make handoff-ir`` copies the IR map at 1.25 times peak into ``build/handoff/ir/`` after a
       sign-off run
   * - ``make paths``, ``make grade1g-paths RUN=name``
     - The worst setup path of each mode at SS and the worst hold path at FF of a sign-off run, to
       ``runs/paths.txt``, or of the grade to ``runs/paths_1ghz.txt``
   * - ``make congestion``, ``make power-sources``
     - The global-route congestion map of the clock-tree database, and the bump feed points that sign-off
       reads, written after the die or bump plan moved


Folders at release 2.0
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Folder
     - Content
   * - ``rtl/``, ``sim/``
     - SystemVerilog, one module per file; simulation models of the two macros and the clock-gate cell, and
       the fault package
   * - ``tb/``, ``tests/``, ``model/``
     - Testbench, generated case files and their generator, the four-state check, the floorplan check, the own
       sign-off checks; Python reference model and the Murphi models
   * - ``constraints/``, ``flow/``
     - SDC of the ``func``, ``shift`` and ``mbist`` modes of release 1.x (the grade's are written from them
       into ``build/grade1g/constraints/``); Yosys and OpenROAD scripts, one per stage
   * - ``eco/``, ``grade1g/``
     - ECO 1 and ECO 2, each with its RTL and testbench patches, netlist edit, route of the changed nets and
       make rules, and the route with every other net held, which both share; the grade's stage settings, make
       rules, the writers of its design description and constraints, the spare cells, the gap study and the
       leakage and Liberty comparisons
   * - ``signoff/``, ``views/``
     - Sign-off configuration, the locked limits, the bump feed points and the list of open items; the
       committed hand-off views of release 1.0, and under ``views/eco1/``, ``views/grade1g/`` and
       ``views/eco2/`` those of releases 1.1, 1.2 and 1.3, under ``views/r2/`` those of release 2.0
   * - ``doc/``, ``runs/``
     - Specification, interface, design review, integration notes, release history; table of runs, a record of
       each run that decided something, pictures and report excerpts

