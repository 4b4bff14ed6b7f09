ECO 2: a way with odd parity is never free
==========================================

Release 1.3 changes one line of the bank slice in metal on the 1 GHz grade's routed layout
(``build/grade1g/nadir_emt/7_eco.odb``): the registered free flag becomes ``~valid & ~word_odd``, so the
insertion engine never writes over a word whose valid bit an upset cleared (design review E1-1). The RTL
and test changes are ``eco/eco2/rtl.patch`` and ``eco/eco2/tb.patch``, applied after ECO 1's to a copy,
and ``make eco2`` runs ``eco/eco2/netlist.tcl`` and ``eco/eco2/route.tcl`` on the grade's database. E1-2 and
E1-3 stay open (specification, "ECO 2").

Netlist edit
------------

Each free register is an ``SDFHx1`` whose D takes the inverted valid bit and whose QN is ``~free``; the new
D is ``NOR2(valid, word_odd)``. For each bank the script takes the spare group nearest to the free register
that still has a free ``INVx2`` and ``NOR2x1``, moves the inverter's input from the group's tie net to the
net that fed the register, and the NOR2's inputs to the inverter's output and the slice's parity net. Only
the register's D pin leaves the old net, which also feeds the slice's key-match tree. The eight free
registers stand together at x = 71 um, y = 40 to 44 um, so the picks are the groups on that column
(``8_0_eco2_netlist_cells.tsv``, run ``e2_layout``):

==== ==================== ===================== ============ ================ ===========
Bank Inverter             NOR2                  NOR2 at (um) Register at (um) Old D net
==== ==================== ===================== ============ ================ ===========
0    ``spare_8_INVx2_1``  ``spare_8_NOR2x1_1``  73.01, 50.90 70.98, 43.88     ``net4605``
1    ``spare_8_INVx2_0``  ``spare_8_NOR2x1_0``  73.01, 50.62 71.04, 43.06     ``net4606``
2    ``spare_4_INVx2_0``  ``spare_4_NOR2x1_1``  73.22, 31.45 72.06, 42.80     ``net4603``
3    ``spare_4_INVx2_1``  ``spare_4_NOR2x1_0``  72.85, 31.18 72.39, 44.15     ``_00076_``
4    ``spare_12_INVx2_1`` ``spare_12_NOR2x1_0`` 73.01, 70.88 71.74, 41.98     ``net4604``
5    ``spare_12_INVx2_0`` ``spare_12_NOR2x1_1`` 73.33, 71.14 71.47, 41.72     ``_00078_``
6    ``spare_0_INVx2_0``  ``spare_0_NOR2x1_1``  73.39, 11.74 71.90, 40.63     ``_00080_``
7    ``spare_0_INVx2_1``  ``spare_0_NOR2x1_0``  72.90, 11.47 72.33, 39.83     ``_00081_``
==== ==================== ===================== ============ ================ ===========

No cell is added, removed, resized or moved, and the fill stays. The changed nets are the eight old D nets,
the eight parity nets (``g_bank[N].u_slice.word_odd``), 16 new nets (``eco2_bankN_valid``,
``eco2_bankN_free``) and the tie nets of groups 0, 4, 8 and 12, 36 in all.

Route
-----

The old D nets and the parity nets lose a pin or gain one, so each changed net is routed again whole. The
script holds the 31,257 other routed nets as special wires, routes the 36 nets globally with the held wires
as blockages, stores pin access with nothing held, and then runs the detailed router on the 36 nets alone
(``eco/route_held.tcl``, shared with ECO 1). A global route held to M4 still gave the long parity and valid
nets of banks 4 and 5 guides on M5 and M6 (DRT-0155 in the detailed route), so the route keeps the
release's signal layers, M2 to M7.

::

    eco2_route: 36 nets to route
    eco2_route: 31257 routed nets held as special wires (705146 shapes) in 10.2 s
    [INFO DRT-0199]   Number of violations = 311.      (pass 0)
    [INFO DRT-0199]   Number of violations = 32.       (pass 1)
    [INFO DRT-0199]   Number of violations = 14.       (pass 2)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 00:15:09, elapsed time = 00:03:13, memory = 5816.19 (MB), peak = 7022.25 (MB)
    eco2_route: 0 violations after detailed routing

The netlist step, with the global route and pin access, took 115 s and the route 229 s at 8 threads. Wire
of the 36 nets by layer, in um, summed over each database's wire paths (run ``e2_layout``):

====== ====== ====== ====== ====== ====== ====== ===========
Layout M2     M3     M4     M5     M6     M7     Vias
====== ====== ====== ====== ====== ====== ====== ===========
1.2    60     66     56     174    212    169    408
1.3    129    631    104    298    244    115    1,492
====== ====== ====== ====== ====== ====== ====== ===========

The 20 existing nets ran mostly on M5 to M7; the new route climbs less and jogs more on M3. Every mask from
M1 (via enclosures) to M7 and from V1 to V6 therefore changes, and V7, M8, V8, M9, V9 and the pad layer keep
every shape, which the frozen check in sign-off confirms (below).

Router stop DRT-1231
--------------------

The release ECO round's reroute stopped once on the grade's first layout::

    [INFO DRT-0195] Start 2nd optimization iteration.
        Completing 10% with 603 violations.
    [ERROR DRT-1231] Pin u_csr_file.counter\[199\]$_SDFF_PP0_/SE does not have access point

A reproduction of that round on the grade's layout gave the same 36 delay cells and the same pin access
figures (3,738 pins, 260 unique instances, no pin without an access point). None of the new cells lies
within 14 um of ``counter[199]``, so no neighbour took its access points. The cause is in the scan-enable
net's own wire: the layout's route had cut its M2 wire at a worker-tile edge, x = 112.860 um
(gcell 198 of 570 nm, an edge of the tiling that the router's pass 2 uses), and that cut end lies on the
SE pin's M2 bar, which runs from x = 112.855 to 113.873 um, while every access point of the pin is at x of
112.869 um or more::

    NEW M2 ( 112761 136035 ) ( 112860 * 0 )
    ( 112860 136035 ) ( 112869 * 0 ) VIA23 at (112.869, 136.035)

In the ECO route's pass 2 the worker left of that edge had markers, so it was set up. Setting up a worker
takes in every regular net that reaches it, the untouched ones included, and finds their pins from wire
ends; it found the SE pin through the cut end with no access point inside the worker and stopped. A scan
of the whole layout's DEF found this one cut end on a tile edge inside a pin of its own net.

ECO 2's route cannot meet that stop, for two reasons. Every net that it does not change is held as special
wire, and a worker never sets up a held net: a reroute of the same 36 delay cells with every other net held
ran passes 0 to 2 without DRT-1231, and no marker named the scan-enable net. The changed nets lose their old
wires whole, so no cut end of theirs remains, and ``eco/eco2/netlist.tcl`` stops before the route if any of
their pins has no access point after ``pin_access``. On the released grade, before ``pin_access``, the spare
outputs had none (``spare_8_NOR2x1_1/Y: 0 preferred access points``, read with the check's own condition),
which is the case that the check refuses. The release ECO round keeps its rule and can still meet the stop; a scan for cut ends on
pins before its route is the fix there, not made.

Timing of the changed endpoints
-------------------------------

On the flow's extraction, func mode (``eco/eco2/timing.tcl``; ``endpoints_grade1g.tsv`` and
``endpoints_eco2.tsv``, run ``e2_layout``). The free registers now end the parity tree through the NOR2
and keep at least 301.7 ps of setup at SS. The parity registers lose up to 59 ps of
setup to the longer parity nets.

=========================== =========== =========== =========== ===========
Endpoint                    Setup SS    Hold FF     Setup SS    Hold FF
                            1.2 (ps)    1.2 (ps)    1.3 (ps)    1.3 (ps)
=========================== =========== =========== =========== ===========
free, worst of 8            681.2       93.5        301.7       140.0
parity_error, worst of 8    426.0       146.0       367.0       151.5
Design, func                +17.1       +7.2        +15.9       +7.3
=========================== =========== =========== =========== ===========

Sign-off
--------

``signoff run --record`` on the ECO 2 layout at each clock (runs ``e2_record`` and ``e2_900_rec``, out
``build/signoff/nadir_emt_eco2_record`` and ``nadir_emt_eco2_900_record``)::

    PASS  frozen       12 of 12 items passed
      ports, pins, pin_order, outline, clock_tree, base_layers: 0 changes
      layer/V7, layer/M8, layer/V8, layer/M9, layer/V9, layer/Pad: 0 changes
      cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 36
    PASS  equiv        6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    setup/func/SS 0.015912 ns (at least 0), u_core_reset_sync.stage2$_DFF_P_/QN to eng_rsp_alt[17]
    hold/func/FF 0.007251 ns (at least 0), command_entry[69]$_DFF_P_/QN to eng_req_key[69]$_DFF_P_/D
    ir drop/VDD 1.3261 % (at most 2.4), ir drop/VSS 1.4951 % (at most 2.4)
    power total 41.02 mW on the run test=sustained, mode func, corner TT
    SIGNOFF PASS nadir_emt_eco2: 30 passed; not applicable: antenna, levels, faults, record

    setup/func/SS 0.12691 ns (at least 0), u_core_reset_sync.stage2$_DFF_P_/QN to eng_rsp_alt[17]
    hold/func/FF 0.007251 ns (at least 0), command_entry[69]$_DFF_P_/QN to eng_req_key[69]$_DFF_P_/D
    ir drop/VDD 1.1981 % (at most 2.4), ir drop/VSS 1.3493 % (at most 2.4)
    power total 37.04 mW on the run test=sustained, mode func, corner TT
    SIGNOFF PASS nadir_emt_eco2_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst setup path at SS is the grade's, from the core reset synchronizer to the engine response
register, 1.2 ps slower than in the grade's sign-off (+17.1 ps), and the worst hold path at FF is the
grade's (+7.2 ps then). Both are in ``runs/paths_eco2.txt`` in full. The abstract and the pin table of
``make eco2-handoff`` equal 1.2's byte for byte. The Liberty views are written again from the new
extraction and differ from 1.2's in the values of some arcs (996 changed lines in the slow view).

The release bars, ``signoff run signoff/nadir_emt_eco2.toml --release --out build/signoff/release_1_3`` on the
same layout (run ``release_1_3``, 1,365 s at 4 jobs beside other work)::

    PASS  record       19 of 19 items passed
    SIGNOFF PASS nadir_emt_eco2: 31 passed; not applicable: antenna, levels, faults

``make signoff`` of every level
-------------------------------

Run ``signoff_r8`` was ``make signoff`` in a clean clone with an empty build folder, started at 7df9dba
and moved forward while it ran: the second step (release 1.0 and the grade judged, ECO 1 built) read its
rules at 7df9dba at about 21:55, before cc9fae7 existed, and the third (ECO 1, ECO 2 and ECO 2 at 900 MHz)
read them at 5c07997. It took 10,850 s at 8 threads a job, two jobs at a time. Stage times:

========================= ============ ============= ==============================================
Stage                     Release 1.0  1 GHz grade   Notes
========================= ============ ============= ==============================================
Synthesis                 20 s         19 s
Floorplan, power grid     8 s, 39 s    8 s, 38 s
Placement                 119 s        120 s
Clock tree, shift repair  153 s, 33 s  134 s, 33 s
Routing                   3,280 s      2,890 s       side by side
Finishing                 70 s         66 s
ECO round                 2,150 s      53 s          release: the second attempt, see below
ECO 1 layout              300 s                      on release 1.0's layout
ECO 2 layout                           305 s         edit 98 s, route 186 s, extraction 21 s
========================= ============ ============= ==============================================

The release's ECO round was killed once by the kernel's out-of-memory killer in its reroute's first
optimization pass (``Killed ... flow/eco_reroute.tcl``, make's ``Error 137``), while the record runs and a
router study of this ECO shared the machine. The next step of the same ``make signoff`` needed that layout
and built the round again from its inputs, so every level was built and judged, but the first step's
failure leaves the command's exit status at 1. Every level then passed::

    SIGNOFF PASS nadir_emt: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS nadir_emt_1ghz: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS nadir_emt_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS nadir_emt_eco2: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS nadir_emt_eco2_900: 30 passed; not applicable: antenna, rebuilt, levels, faults

with ``own-checks: PASS`` and ``XCHECK PASS`` on release 1.0, ECO 1, the grade and ECO 2, and the Vt,
clock-tree, scan and IR own checks passing on ECO 2 at 900 MHz (IR at 1.25 times peak 1.50% VDD and 1.69%
VSS at 900 MHz, 1.66% and 1.87% at 1 GHz). The record check of every level passed against
``runs/signoff.csv``.

``make signoff`` again in the same clone, moved to 9b35767 (run ``signoff_r9``), ran no stage again (no
content key changed), judged all five configurations with the same verdicts, every own check and the
four-state check passing, and exited with status 0 after 2,860 s.

The earlier levels came out as released. The DEF of each final layout equals the one built before this
ECO, byte for byte: release 1.0's (``build/nadir_emt/7_eco.def``, also equal to the release build's),
ECO 1's, the grade's and ECO 2's own build of ``e2_layout``. ECO 1's layout was built in the second step,
for the grade's frozen check, and again in the third, because the clone moved between the two. At 7df9dba
ECO 1's key does not list ``eco/route_held.tcl``; 77282c4 moved the held-net route into that file and
added it to the key, so the third step's make found ``eco1.key: inputs changed`` (log lines 9296 and
10735) and built the layout again. Every file that both key lists name was unchanged, and both builds
gave the same netlist edit. The repeated ``finish.key``, ``eco.key`` and ``handoff.key`` lines of the
first step are the two layouts built side by side, not repeats. ``make signoff`` now sums the checkout's
tracked files before the run and after each step, and stops when they differ. The OpenROAD databases from the global route on
differ in bytes between builds while their DEF and the placement database are equal, so the DEF is the
comparison. The committed views of every level are unchanged (no file under ``views/``, ``views/eco1/``
or ``views/grade1g/`` changed since release 1.2), and each level's ``rebuilt`` check compared them with the
views that the run wrote.

Tests
-----

The new cases run inside three of the release's twelve runs, since the bench may have no more than twelve:
``stash_full_retry`` ends with the valid-bit upset in each bank followed by inserts until the bucket pair
and the stash are full (per bank 7 - N done, 12 stashed, 1 full, as the interface gives), ``insert_paths``
with a search over an odd way, and ``delete_modify`` with an odd word kept through delete, re-insert and
modify until an MBIST run's clear. The upset is a planted stuck bit in the bank model, taken away once the
engine writes the word, since the bench may not reach inside the design. All twelve runs pass at 1.0 ns
on the patched copy (``e2_bench``: sustained 46 cycles an insert, 0 lookups lost). On release 1.2's RTL
(ECO 1's patch alone, with ECO 2's bench) the three runs fail::

    == +test=stash_full_retry: BENCH FAIL
    ERROR stash_full_retry: lookup of dfb7a04a66eea856aadc83969c sampled at edge 80679 returned hit 0 action 0000, expected hit 1 action 8000
    == +test=insert_paths: BENCH FAIL
    ERROR insert_paths: insert beside the way with the cleared valid bit expanded 0 records, the search rules give 1
    == +test=delete_modify: BENCH FAIL
    ERROR delete_modify: lookup of 4f59a5ce01677b010752232dc1 through a planted fault: hit 0 action 0000 error 0, expected 0 0000 1

The key-bit parts of ``insert_paths`` and ``delete_modify`` follow the same rule in 1.2 and 1.3 and pass on
both. Coverage and mutants on the patched copy: coverage 99.8% of lines (1,067 of 1,069) and 98.9% of
branches, mutants 29 of 30 and 19 of 20 in control logic caught (``e2_record``), with the mutant on the new
parity term of bank 4's free flag caught by the search over an odd way. The two survivors are release 1.0's.
