The 1 GHz grade
===============

The grade is release 1.1's block at a 1.000 ns core clock, in release 1.1's outline with its pins, pin
order and bumps. Its RTL and testbench are release 1.1's patched copy, unchanged; the ring clock, the
scan shift, the uncertainties and the port budgets in ps are release 1.x's. The grade runs the release's
Makefile and stage scripts in a folder of its own (``grade1g/grade1g.mk``), with its constraints written
from the release's by ``grade1g/derive_sdc.py`` and its stage settings in ``grade1g/settings.mk``.

Gap of release 1.1 at 1.000 ns
------------------------------

``gap_r1`` timed release 1.1's routed layout (``build/eco1/nadir_emt/7_eco.odb`` on its own extraction) at
the slow corner under the grade's constraints, with ``grade1g/gap.tcl``, and sorted every setup endpoint
under +50 ps of slack with ``grade1g/gap_table.py``. Cells and SLVT are the means over the worst path to
each failing endpoint::

    func: 246 setup endpoints under 0 ps at SS; WNS -79.1 ps, TNS -8,262.2 ps
    class                                                 count   WNS ps    TNS ps  cells  SLVT  0-50ps
    stash key and action gate enables                         6    -79.1    -266.6   13.8   0.0       8
    stash entry registers, from the engine response         170    -70.9   -6351.4   15.8   0.1     274
    engine request and stash read, from the read slot        28    -59.6    -721.1   15.2   0.0      77
    stash lookup, key compare to the action                   0      0.0       0.0    0.0   0.0      10
    search queue write data                                  14    -51.5    -490.4   15.0   0.0      20
    bank write data, from the BIST controller                28    -32.4    -433.3   10.8   0.0     166
    bank address and control                                  0      0.0       0.0    0.0   0.0       2
    bank read to the move word                                0      0.0       0.0    0.0   0.0       7
    from input ports                                          0      0.0       0.0    0.0   0.0       1

    mbist: 232 setup endpoints under 0 ps at SS; WNS -79.1 ps, TNS -7,772.1 ps
    (the same classes without the search queue write data, which BIST mode does not time from the engine)

Every failing endpoint lies in the insertion engine's stash and write-data paths, or in the BIST write data
that shares the banks' write-data pins. The worst path starts at ``eng_rsp_tag[0]``, decodes the response
tag and the slot through 14 LVT cells and ends on the enable of slot 9's key gate. The lookup pipeline,
the hashes, the ports and every other clock-gate enable keep more than 50 ps. No class asks for logic
depth that a change of Vt and upsizing cannot give: the failing paths are 11 to 16 cells long with no SLVT
cell on them, and SLVT cells are 15 to 17% faster than LVT at the slow corner (rise delay in the middle of the SS tables of
``NAND2x1``, ``INVx2`` and ``AOI22x1``). The plan is therefore Vt and
repair, with the RTL left as released, and the classes above are the ones to read after each stage.

Vt plan
-------

SLVT is spent in three places and measured after each stage with the own check ``vt-mix``:

1. Synthesis maps to LVT only, as in release 1.x. At 1,000 ps it wrote the same netlist as at 1,111 ps,
   byte for byte (23,785 logic cells): ABC maps for delay whatever the target, so synthesis at the new
   period is no lever here.
2. The resizer after placement, after the clock tree and at global route, which may swap a cell's Vt
   (``repair_timing``), and the hold repair, which uses LVT delay cells.
3. The ECO round's Vt swap (``flow/eco.tcl``): every cell on a setup path under 15 ps of slack at the
   slow corner, and every driver of a net over 290 ps of slew, goes to SLVT.

The budget is 28% of cells. The last ECO is a swap of single cells on the few paths left, so it needs a
fraction of a percent; the stages above keep to well under 5% so that room stays.

Faster cells cost hold at the fast corner and leakage at the slow corner. Hold repair runs after every
swap stage: after the clock tree and at global route in the flow, and in the ECO round, which adds a delay
cell at every endpoint under 10 ps of hold in either mode before its Vt swap. ``grade1g/leakage.tcl`` sums
the standard-cell leakage by Vt at the slow and fast corners.

Spare cells
-----------

``grade1g/spares.tcl`` runs inside the placement stage (``PLACE_HOOK``), after the timing-driven global
placement and the scan stitching. On the grade's outline 42 points of the 20 um grid are free of the macros
and the keep-out::

    Spares: 42 groups at a 20 um pitch, 504 gates and 42 tie cells, 48.4 um2

The placement picture shows the groups spread over the standard-cell area, in the channels between the
bank columns and along the east edge as well as among the logic. The specification's floorplan section gives
the mix and the reasons.

First layout
------------

``g1_r1`` is the grade's first layout, built by ``make grade1g`` in the working tree at the scripts of
5043774 (the stage keys were rewritten in the new format without a stage running again; see below).
Placement is judged with ideal clocks, the later stages with the propagated tree:

========================= ======================== ================= ======== ===================================
Stage                     Setup WNS (TNS) at SS    Hold SS / FF      SLVT     Notes
========================= ======================== ================= ======== ===================================
Placement, no spares      +125.6 ps (0)            not timed         0.0%     26,109 cells, 3,966.1 um2
Placement                 +125.6 ps (0)            not timed         0.0%     26,655 cells, 4,016.3 um2
Clock tree                +13.0 ps (0)             +11.2 / +7.1 ps   0.0%     2,139 hold buffers
Global route, before      -3.9 ps (-3.9)           -0.2 / -1.3 ps
Global route, repaired    -21.9 ps (-47.2)         +13.7 / +11.6 ps           30 cells to SLVT, 477 hold buffers
Routed and extracted      -8.6 ps (-20.1)          +23.1 / +7.2 ps   0.1%     0 router violations, 2,818 s
ECO round, Vt swap        +17.1 ps (0)             +23.1 / +7.2 ps   0.4%     78 cells to SLVT
========================= ======================== ================= ======== ===================================

At global route every miss was a bank input: write data, ``ce_in`` and ``we_in`` of banks 0, 1 and 3,
worst ``g_bank[1].u_bank.u_ram/wd_in[121]`` at -21.9 ps. The banks are clocked 60 to 114 ps ahead of their
registers at SS for their input hold (specification, "Macro clock"), so the lead comes off these paths,
and the hold repair at global route added delay to the same pins. After routing the misses were
``g_bank[1]`` write data (-8.6 ps) and the lookup's ``move_word`` registers (-7.5 ps). The Vt swap took
every cell of the paths under 15 ps to SLVT in one pass, and a second pass found none.

The clock tree of the grade has a mean insertion delay of 373.7 ps at SS (332.7 to 412.7 ps, spread 80.0
ps) and 216.5 ps at FF for the core clock; every port budget counts from the mean register arrival, so the
delay itself takes nothing from the ports. After the tree the bank clocks led their registers by 48.8 to
78.9 ps at FF and the queue by 35.7 ps. On the routed layout the own check ``clock-trees`` read the banks at
45.6 to 77.5 ps (at least 45 ps; bank 5 is the one within 1 ps of it) and the queue at 35.6 ps on its write
clock and 50.6 ps on its read clock (at least 20 ps).

The release's ECO round adds a delay cell at every endpoint under 10 ps of hold in either mode and reroutes
the cells' nets and their neighbours'. On ``g1_r1`` 36 endpoints were under 10 ps (worst +7.2 ps at FF,
scan inputs of stash and engine registers and the ring node), and that reroute of 1,450 nets stopped after
27 minutes, in its second pass, on DRT-1231: the scan-enable pin of ``u_csr_file.counter[199]``, a flop
whose net was not touched, had no access point. The grade's margin is 5 ps instead
(``ECO_HOLD_MARGIN`` in ``grade1g/settings.mk``): no endpoint is under it, so the round adds no cell and
swaps Vt on the routed layout. The round's script stopped on that path too, since it called ``return``
outside a procedure; it was never taken in release 1.x, and it now exits.

Leakage from ``grade1g/leakage.tcl``, standard cells only (the macros' typical views give 1,160.1 uW at
every corner):

================ ================================ ================================
Layout           SS (100 C)                       FF
================ ================================ ================================
Release 1.1      320.4 uW (36 SLVT cells 2.9 uW)  18.0 uW
Grade, g1_r1     334.1 uW (111 SLVT cells 9.0 uW) 19.2 uW
================ ================================ ================================

The grade leaks 4.3% more at SS: 6.1 uW more in SLVT cells and 7.6 uW in its 619 more LVT cells (spares,
repair and hold buffers). An SLVT cell leaks on average 7.5 times as much as an LVT cell at SS.

Spare cells' supply pins
------------------------

``g1_so_r1`` (``signoff run`` on ``g1_r1``'s layout at 5043774) passed timing, DRC, LVS and equivalence but
failed ``grid``: the 1,092 supply pins of the 546 spare cells were on no net, because the cells were made
dont_touch before ``global_connect`` ran. The cells sat on the rails by abutment, which is why LVS passed,
and ``ir`` stopped because it could not count their current. ``rebuilt`` and ``record`` failed for want
of committed views and a recorded row. The spare script now connects each spare's VDD and VSS
pins before it sets the flag, and stops if any supply pin of a spare is left open; that count, run on
``g1_r1``'s placement, stops with 1,092 open pins. The fix changes no cell, wire or timing: the grade's
layout built with it in ``signoff_r7`` has the same slack at every stage and the same hand-off views, byte
for byte, as ``g1_r1``.

Sign-off
--------

``g1_record`` is ``signoff run --record`` on the grade's layout as ``signoff_r7`` built it (run from the
working tree at 37117f3, whose scripts are those of 8ae2fe7, with ``-D layout`` set to that build folder).
It gave SIGNOFF PASS
with 30 checks passed and wrote the grade's 17 figures to ``runs/signoff.csv`` (commit f9b4496)::

    PASS  frozen       4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  slack        54 of 54 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS nadir_emt_1ghz: 30 passed; not applicable: antenna, levels, faults, record

======================================= ============================================================
Figure                                  g1_record
======================================= ============================================================
Setup WNS at SS, func / mbist / shift   +17.1 / +17.1 / +924.1 ps, TNS 0
Setup WNS at TT / FF, func              +142.8 / +194.2 ps
Hold WNS at SS / TT / FF, every mode    +23.1 / +16.5 / +7.2 ps
Static IR drop at the peak workload     VDD 1.33% (9.28 mV, bank 4), VSS 1.49% (10.5 mV, the queue)
Power at the sustained run, TT          41.0 mW, macros 30.8 mW (release 1.1: 37.1 and 27.8 mW)
Cells placed, cell area                 30,457 cells, 4,492.4 um2, 52.5% utilization
Clock pin slew at TT, skew              35.4 ps, 59.3 ps
DRC, LVS, router                        0 markers, pass, 0 violations
Sustained run at 1.0 ns                 46 cycles an insert, 0 lookups lost
======================================= ============================================================

The worst setup path at SS (``runs/paths_1ghz.txt``) runs from the core reset synchronizer's second stage
through nine buffers of the synchronous reset's fanout to ``eng_rsp_alt[17]``; the worst hold path at FF runs
from ``command_entry[69]`` to ``eng_req_key[69]``. The macros' power rose by 1,000 / 900 to the figure, as
their energy per access is release 1.x's. The sustained run counts 46 cycles an insert at 1.0 ns against 44
at 1.111 ns: its ring accesses and its reset take fixed times in ns and so other numbers of core cycles, which
moves where its seeded traffic falls. That cause was reasoned from the bench's code and not traced further.

Every level from an empty build folder
--------------------------------------

``signoff_r7`` is ``make signoff`` (8 threads a run) in a clean clone of 8ae2fe7 with an empty build folder.
It built release 1.0's layout and the grade's layout and views side by side, judged release 1.0 and the
grade side by side while ECO 1's layout was built, and judged ECO 1 last. Before the sign-off of the grade
began, the clone was moved to f9b4496, which adds only the row of ``g1_record`` to ``runs/signoff.csv``; no
stage input changed. Stage times, in seconds:

=================== ============= =========== =========================================================
Stage               Release 1.0   Grade       Notes
=================== ============= =========== =========================================================
Synthesis           19            21          the grade's netlist equals release 1.1's byte for byte
Floorplan           9             8
Power grid          37            39
Placement           117           121         the grade's with its spare cells
Clock tree          134 + 26      147 + 26    functional tree, then shift-mode hold
Routing             2,890         2,521       the two ran side by side
Finishing           64            62
ECO round           2,293         183         release: 22 delay cells and their reroute (2,101 s);
                                              grade: Vt swap alone; streaming not counted
Hand-off views      28            25          the netlist, abstract and GDS step; the timing and
                                              Liberty sessions that follow were not timed
=================== ============= =========== =========================================================

ECO 1's layout took 106 s for its netlist edit, 110 s for its route and 95 s for extraction, Vt swap and
timing.

The release's layout equals the one it was released with: ``7_eco.odb``, ``7_1_eco_route.odb`` and the
netlist ``7_eco.v`` have the same sha256 as the build folder of ``signoff_r4`` to ``signoff_r6``, and its
GDS differs only in the 570 bytes of the library and structure time stamps. The flow's scripts that the
releases share changed for the grade (``synth.tcl``, ``floorplan.tcl``, ``place.tcl``, ``eco_modes.tcl``,
``eco_reroute.tcl`` and the make rules), so release 1.0's keys of synthesis, floorplan, placement and the
ECO round changed; each of those stages, run again on the release, wrote the same netlist and databases,
and every later key and the committed views are unchanged.

ECO 1's layout, rebuilt on that release layout, equals its release too: ``7_eco.odb`` and ``7_eco.v`` have the
sha256 of the build folder of ``signoff_r6``, and all three levels' committed views matched the ones just
written. The run ended so::

    SIGNOFF PASS nadir_emt: 30 passed; not applicable: frozen, antenna, levels, faults
    own-checks: PASS
    XCHECK PASS
    SIGNOFF PASS nadir_emt_1ghz: 31 passed; not applicable: antenna, levels, faults
    own-checks: PASS
    XCHECK PASS
    SIGNOFF PASS nadir_emt_eco1: 31 passed; not applicable: antenna, levels, faults
    own-checks: PASS
    XCHECK PASS
    make signoff exit 0 after 7,831 s

The grade's figures in ``signoff_r7`` equal those of ``g1_record`` to the last digit, and its record check
passed against them. Its own checks read SLVT at 0.4% of cells (111 of 30,457), the static drop at 1.25
times peak at 1.66% on VDD (11.6 mV, bank 4) and 1.87% on VSS (13.1 mV, the queue), every chain shifting
its flush and random patterns, the macro clock leads above and the timing models against sign-off. Release
1.0's figures equal ``signoff_r4``'s and ECO 1's equal ``eco1_r2``'s.

Release bars
------------

``release_1_2`` is the release run on the grade's configuration, from the working tree at f9b4496 with
``-D layout`` set to ``signoff_r7``'s grade layout, with an output folder of its own::

    signoff run signoff/nadir_emt_1ghz.toml --release -D layout=BUILD/grade1g/nadir_emt -j 6 --out build/signoff_release_1_2

It gave SIGNOFF PASS with 31 checks passed in 901 s, and report.json records the run as a release with
nothing left out::

    PASS  frozen       4 of 4 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS nadir_emt_1ghz: 31 passed; not applicable: antenna, levels, faults
