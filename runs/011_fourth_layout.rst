Fourth layout
=============

The fourth layout carries the changes of the closure round: the even bump mesh and the queue's grid
(``009_power_grid.rst``), the scan-input hold repair and the queue's clock lead (``010_shift_hold.rst``), the
routing reserves and the gate at global route described below, and the ECO round that adds delay cells and
reroutes them (``008_eco_reroute.rst``).

It was built twice. ``route_r4`` ran the stages from a copy of the working tree whose stage scripts equal
those of commit 87104fd, and ``signoff_r4t`` judged it after the old metal-free ECO round. ``eco_r4`` ran the
new ECO round on a copy of ``route_r4``'s finished layout. ``signoff_r4`` is ``make signoff`` from a fresh
clone of 87104fd with an empty build folder. Its global-route and router figures equal ``route_r4``'s to the
last digit, as the flow runs at a fixed thread count.

Detailed routing time
---------------------

In ``signoff_r3`` the detailed router took 59.8 of the 69 minutes of the route stage, and 44.3 of them went
to the first three passes. After the first pass most markers were on M2 and M3::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0      1   1095     51    384     11    169     17     80      4     41      0      1
    eolKeepOut           0      0   3417      0    586      0    443      0     51      0      0      0      0

M2 and M3 carry the pins of the standard cells and most short wires, while the global route left M7 at 4.7%
of its capacity (17 mm of 367 mm of wire). The route stage now reserves 50% of M2 and 40% of M3 for global
routing, in place of 30% and 25%, and less above. Global route moved about a fifth of the M2 and M3 demand
up, with no overflow:

=========== ===================== =====================
Layer       signoff_r3 usage      route_r4 usage
=========== ===================== =====================
M2          21.2%                 24.0% of less capacity
M3          34.1%                 37.2% of less capacity
M4          17.1%                 21.0%
M5          17.2%                 21.7%
M6          11.0%                 13.3%
M7          4.7%                  7.2%
=========== ===================== =====================

========================= ============================== ==============================
Pass                      signoff_r3: markers, minutes   route_r4: markers, minutes
========================= ============================== ==============================
0                         11,467, 13.3                   8,996, 11.9
1                         2,498, 17.8                    1,392, 16.6
2                         2,041, 13.2                    1,026, 9.8
3                         74, 6.6                        20, 5.2
4 to the last             0, 8.8 (four passes)           0, 5.5 (three passes)
Detailed route            59.8                           49.0
Route stage               69.1                           58.1
========================= ============================== ==============================

Pin access, twice in the stage (before global route and again inside the detailed router, after the
repairs), takes about 3 minutes.

To see where the markers sit, the detailed router was run again on ``route_r4``'s global-route database
through its first two passes alone (8 threads, 1,534 markers left, against 1,392 in the stage), and each
marker of its report was assigned to a part of the die. A bank's pin edge is the 6 um strip along the edge
that holds its pins.

============================== ======== ============ ==================
Part of the die                Markers  Area (um2)   Per 1,000 um2
============================== ======== ============ ==================
Compare channel                565      2,474        228.4
Logic east of the banks        680      11,519       59.0
Channels between bank columns  214      5,234        40.9
Bank pin edges                 73       4,128        17.7
Queue pin edge                 2        213          9.4
============================== ======== ============ ==================

The markers are densest by four times in the compare channel between the two rows of banks, where the
read-data buses meet the compare logic, and mostly on M2 and M3 there (280 and 158 of 565). Pin access at the
bank and queue pins is not where the router spends its passes, and clock nets take part in 91 of the 1,534
markers. The end-of-line keep-out (671) and metal spacing (342) markers lead. The channel's cell density was
not changed for this layout, since that moves every stage; lowering it there, or widening the channel, is
the next step for routing time.

Gate at global route
--------------------

Setup at SS moved from global route to the routed extraction by +48.2 ps on ``signoff_r2``, -12.3 ps on
``signoff_r3`` and -9.3 ps on ``route_r4`` (+4.5 to -4.8 ps). The route stage now stops before detailed
routing when the WNS at global route is under -25 ps, twice the worst loss measured, in place of -100 ps.

Hold margins
------------

The key and command inputs get 10 ps more hold margin for the repair at global route. Their worst hold at FF
in sign-off went from +1.5 ps (``cmd_entry[109]``, ``signoff_r3``) to +14.5 ps (``cmd_entry[97]``,
``signoff_r4t``). The worst functional hold at FF in ``signoff_r4t`` was +7.0 ps, on scan-input pins of
flip-flops (``g_bank[0].u_slice.alt_bucket[5]/SI``), and 22 endpoints were under 10 ps.

ECO round
---------

On ``route_r4``'s finished layout the new round found the same 22 endpoints under 10 ps of hold in either
mode, put an ``HB1xp67`` in front of each (predicted +19.5 ps or more at FF), removed 1,179 fillers beside
them, legalized them with every other cell locked, and unrouted 1,033 nets: the new cells' nets and the
signal nets of the 467 cells beside them. The detailed router converged to no marker::

    ECO reroute: 22 delay cells added, 0 endpoints left alone
    ECO reroute: signal nets of 467 cells beside the new cells are rerouted too
    ECO reroute: 1033 nets unrouted, listed in build/nadir_emt/7_1_eco_route_nets.txt
    ECO reroute: 0 violations after detailed routing
    ECO reroute: detailed route took 2486 s

========================= ==============================
Pass                      eco_r4: markers, minutes
========================= ==============================
0                         3,168, 12.6
1                         523, 13.8
2                         468, 7.4
3                         6, 5.8
4                         0, 0.3
========================= ==============================

The Vt swap that follows took 19 cells to SLVT and setup at SS from -4.2 ps to +31.9 ps. In ``eco_r4`` the
round took 50 minutes, 45.5 of them in the reroute, with another run of the flow in parallel; in
``signoff_r4`` it took 40 minutes, 37 of them in the reroute. Every pass of the router still walks the whole
die, so a small ECO costs about as much routing time as the passes of a full route after the first.

Sign-off
--------

``make signoff`` from the fresh clone of 87104fd ended::

    SIGNOFF PASS nadir_emt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own-checks: PASS
    make signoff exit 0 after 7596 s

The hand-off views that it wrote were byte-equal to those of ``eco_r4`` and were committed in a98f08c with
their ``[[rebuilt]]`` entries. ``make signoff`` in the same checkout at a98f08c then reran only the sign-off
command and the checks, since no stage's inputs had changed::

    PASS  rebuilt      4 of 4 items passed, 0 s
    SIGNOFF PASS nadir_emt: 30 passed; not applicable: frozen, antenna, levels, faults
    own-checks: PASS
    make signoff exit 0 after 854 s

``signoff_r4_record`` (same layout, ``--record``) wrote ``runs/signoff.csv``. ``paths.txt`` holds the worst
setup path of each mode at SS and the worst hold path at FF as sign-off reports them (``make paths``), and
``layout.png``, ``ir_map_*.png``, ``ir_map.tsv`` and ``congestion.png`` are of this layout.

===================================== ======================== ========================
Figure                                signoff_r3               signoff_r4
===================================== ======================== ========================
Verdict                               SIGNOFF OPEN             SIGNOFF PASS
Setup WNS at SS, func / shift         +33.7 / +1,032.6 ps      +31.9 / +1,024.0 ps
Setup WNS at TT / FF, func            +249.5 / +303.8 ps       +249.3 / +299.9 ps
Hold WNS func, SS / TT / FF           +11.8 / +10.2 / +1.5 ps  +16.7 / +16.5 / +9.5 ps
Hold WNS shift, SS / TT / FF          -4.8 / +2.9 / +1.1 ps    +16.7 / +16.5 / +9.5 ps
Scan-input hold, SS / TT / FF         -4.8 / +2.9 / +5.7 ps    +59.0 / +44.9 / +37.5 ps
Drop at 1.25 times peak, VDD / VSS    2.19% / 2.98%            1.50% / 1.70%
Drop at peak in sign-off              2.39%                    1.36%
Macro clock lead at FF, banks / queue 41.1 / 42.6 ps           70.0 / 32.9 ps
Clock-pin slew at TT                  41.9 ps                  41.4 ps
Power at the sustained run            37.2 mW                  37.1 mW
Cell area, placed cells               4,420 um2, 29,821        4,413 um2, 29,755
Route stage                           4,144 s                  3,553 s
===================================== ======================== ========================

DRC, LVS, the router's check, electrical limits, gate-level simulation (the ``mbist`` run included, with a
stuck bit planted in each of the nine macros in turn), equivalence and crossings passed in both runs. The
route stage of ``signoff_r4`` shared the machine with the ECO round of ``eco_r4``, so its 3,553 s compare
with 3,488 s for ``route_r4`` alone.
