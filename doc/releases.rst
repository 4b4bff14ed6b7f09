Nadir-EMT releases
==================

Nadir-EMT is built in ASAP7 at 900 MHz and placed 64 times on the switch. Release 1.0 is the signed-off
block, and release 1.1 is ECO 1 on its layout. Release 1.2 is a 1 GHz grade of release 1.1 that drops into
the same 64 places, and release 1.3 is ECO 2, a metal-only fix made from the grade's spare cells and signed
off at both clocks. Release 2.0 is release 1.3's function on a new layout with gated clocks, at 28% less
power, signed off at both clocks. Every release gave SIGNOFF PASS in ``make signoff`` from a clean clone and in
``signoff run CONFIGURATION --release`` on the same layout.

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

You find every measured figure of each release against its target in the README's table of targets. The
sections below give the figures that describe one release and the runs that made them.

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
