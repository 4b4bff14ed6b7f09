ECO 3: cmd_ready at edge 3 of a core reset
==========================================

Release 2.0.1 is ECO 3 on release 2.0's signed-off layout (``8_skew``). In releases 1.0 to 2.0 the ready
register of the command port is cleared by the synchronized core reset, which asserts only after edge 2,
so the register still loads at edge 2. Where the idle port's ``cmd_ready`` pulse falls there, the pin is
high at edge 3, a command offered then is transferred, the reset clears it from the pin registers, and no
status ever comes. The mend gates the pin with the synchronized reset and leaves the register, which the
engine and the port's own logic read, as it was (``eco/eco3/rtl.patch``).

Testbench
---------

ECO 3's testbench patch (``eco/eco3/tb.patch``) adds a case to the run ``reset_core``: with the port idle,
``core_rst_n`` falls where ``cmd_ready`` is high at edge 1 and low at edge 2, and an insert is offered at
edge 3 alone. The case checks ``cmd_ready`` at edges 1 to 4, the port closed until edge 261 after the
rise, no status in 2,003 edges, and a miss on the key after the clear. The patch also moves the
testbench's own port check of ``cmd_ready`` from edge 4 to edge 3 of every core reset, as the interface's
Reset table gives it. On release 2.0's RTL (``make eco3-bench-case``) the testbench fails 7 of its 12 runs,
with 49 errors, every one on ``cmd_ready``::

    ERROR reset_core: cmd_ready at edges 1 to 4 after core_rst_n fell is 1 0 1 0, expected 1 0 0 0
    ERROR insert_paths: cmd_ready high at edge 3014 after a core reset rose at edge 987 (closed until ...)

The second message comes from the existing port check, whose text names the last rise of the pin; edge
3014 is edge 3 of the fall that followed it. On ECO 3's patched copy every run passes at 1.000 and 1.111 ns,
and the case logs ``cmd_ready 1 0 0 0 at edges 1 to 4, first high at edge 261 after the rise, 0 statuses``.
Coverage (99.8% of lines) and mutants (29 of 30, 19 of 20) pass on the patched copy (``e3_func``).

The first-stage mend
--------------------

Loading the register low at edge 2 from the synchronizer's first stage gives the same pin at every edge
and keeps the pin on a register (``tests/cases/eco3_first_stage.patch``). Sign-off's crossings check
rejects it (run ``e3_tap``: the patched RTL synthesized, read into a database without placement, and
judged with ``--only crossings``)::

    fail reset/core_rst_n: core_rst_n to u_core_reset_sync.stage1: stage 1 of 2 (u_core_reset_sync.stage1)
    must feed one flip-flop of its own clock and nothing else, and feeds cmd_ready, u_core_reset_sync.stage2

The first stage then shares its resolution time with the ready logic, so that mend was not used. The two
shift-mode items of that run failed too, because the netlist had no scan chains, and were not read further.

Netlist edit and route
----------------------

``make r2-skew`` rebuilt release 2.0's layout from an empty build folder, and ``make r2-handoff`` wrote
its LEF abstract, both Liberty views and pin table equal to ``views/r2`` byte for byte. ``eco/eco3/netlist.tcl`` finds the ready register from the port buffer of
``cmd_ready`` and the synchronizer from ``core_rst_n``, collects the 37 nets of the synchronized reset's
buffer tree, and rewires two spare cells of group 9, 5.7 um from the port buffer:

============== ======================= ========================= =================
Role           Cell                    Master                    At (um)
============== ======================= ========================= =================
Ready register ``cmd_ready$_SDFF_PN0_`` ``SDFHx1``                  106.41, 58.73
Port buffer    ``output249``           ``BUFx2``                 109.16, 51.98
Reset driver   ``wire5530``            ``BUFx16f``               99.85, 62.51
Inverter       ``spare_9_INVx2_1``     ``INVx2``                 111.62, 51.16
Gate           ``spare_9_NOR2x1_0``    ``NOR2x1``                113.51, 50.62
============== ======================= ========================= =================

The first edit took the reset from the nearest driver of the tree, a leaf buffer six levels down, and the
port then missed setup at SS by 90.5 ps (reset at the gate at 795.8 ps against 807.4 ps required). The
script now takes the driver with the earliest late arrival within 30 um of the gate, which is a branch
buffer at 530.8 ps. Five nets were routed again with every other net held: the port's two new nets, the
ready net, the reset branch and the group's tie net, on M1 to M6. The held route ended at 0 violations
(11 after the first pass); the edit took 219 s at 3.5 GB and the route 74 s at 5.2 GB.

================================== ================= ==================
Figure                             2.0 (``8_skew``)  2.0.1 (``7_eco``)
================================== ================= ==================
``cmd_ready`` setup, SS / FF       +228.9 / +319.8   +157.0 / +253.5
``cmd_ready`` hold, SS / FF        +140.3 / +67.3    +165.8 / +81.4
Worst setup, SS (func)             +15.6             +15.6
Worst hold, SS / FF (func)         +20.5 / +13.8     +20.5 / +13.8
``cmd_ready`` clock to output, SS  437.6 ps          506.0 ps
``cmd_ready`` clock to output, FF  259.4 ps          322.4 ps
================================== ================= ==================

Port figures from ``eco/eco3/timing.tcl`` (func mode, the layout's own extraction), clock to output at the
first load of the Liberty views. The pin pulses high after edge 2 of a core reset where the register rises
there: the inverted ready falls at the gate at 509.1 ps and the reset rises at 533.9 ps at SS (24.8 ps),
285.5 and 324.4 ps at FF (38.9 ps).

Sign-off
--------

``make signoff-eco3`` and ``make signoff-eco3-900`` (``e3_signoff``) ran every check, the own checks, the
standard-cell power check and the four-state check. Both sign-off runs failed on the record check alone,
because ``runs/signoff.csv`` had no rows for the new configurations, and every other check passed::

    SIGNOFF FAIL nadir_emt_eco3 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

``signoff run --record`` then wrote the rows and gave SIGNOFF PASS at 1.000 ns (``e3_rec``) and 1.111 ns
(``e3_900_rec``), and ``signoff run signoff/nadir_emt_eco3.toml --release`` at 260132a, with the rows
committed, gave SIGNOFF PASS on 31 checks (``rel_2_0_1``). The frozen check passes on all 12 items against release 2.0's ``8_skew``, with
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` at 0 and ``nets_rerouted`` at 5.

================================== ===================== =====================
Figure                             2.0.1 at 1.000 ns     2.0.1 at 1.111 ns
================================== ===================== =====================
Setup, worst at SS                 +15.6 ps (func)       +126.6 ps (func)
Hold, worst                        +4.4 ps (shift, FF)   +4.4 ps (shift, FF)
Port clock skew at SS              48.8 ps               48.8 ps
Power, sustained run at TT         29.490 mW             26.613 mW
Clock network                      2.267 mW              2.041 mW
Standard cells (``cell_power``)    8.788 mW              7.908 mW
IR at 1.25 x peak (``ir-map``)     VDD 1.29%, VSS 1.64%  VDD 1.17%, VSS 1.48%
DRC, LVS, router                   0, pass, 0            0, pass, 0
Bench                              46 cycles an insert   44 cycles an insert
================================== ===================== =====================

Every figure equals release 2.0's (``r2_rec5``, ``r2_900_rec5``). ``runs/paths_eco3.txt``
(``flow/worst_paths.py`` on ``e3_rec``) gives the worst setup path of each mode at SS and the worst hold
path at FF. They are the paths of ``runs/paths_r2.txt``, with net capacitances within 0.005 fF and delays within
0.1 ps of release 2.0's.

What was not run: one ``make signoff`` over every level with ECO 3 in its lanes, and the co-simulation with
release 1.3, whose ``cmd_ready`` differs at edge 3 of a core reset by design.
