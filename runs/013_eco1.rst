ECO 1
=====

ECO 1 changes the lookup's parity rule on the layout of release 1.0: every word that a lookup reads is
checked, whether or not it matches. The RTL and testbench changes are the patches in ``eco/eco1/``, and the
layout change is ``eco/eco1/netlist.tcl`` and ``eco/eco1/route.tcl`` on ``build/nadir_emt/7_eco.odb``,
followed by the release's own extraction, Vt swap, timing report and streaming.

Netlist change
--------------

The script finds the eight ``parity_error`` registers and the ``stage4_error`` and ``ev_lookup_error``
registers by name, and reads the cones in front of their D pins by the cells' Liberty functions. No net of
the release netlist equals the word's parity alone, because synthesis merged the key match into the gates
after the parity tree, so the key-match input of that gate is tied instead, the fewest pins first:

================== ======================================================= ==========================
Bank               Gate after the parity tree                              Change
================== ======================================================= ==========================
0, 1, 4, 5, 6, 7   AOI21x1 with the key mismatch (OR4x1) on pin B          B tied low (TIELOx1)
2                  NOR2x1 of the mismatch and the inverted parity          A tied low (TIELOx1)
3                  OA21x2 with ``key_match`` on pin B                      B tied high (TIEHIx1)
================== ======================================================= ==========================

In the result merge each ``parity_error`` output (QN) is ORed with the inverted way hit inside four OA
gates. The eight way-hit pins of those gates move to the net of the inverted ``stage3_lookup_read``, so the
term becomes the lookup read and the parity alone, and no cell is added there::

    eco1_netlist: 16 fillers removed under the new cells
    eco1_netlist: new cells legalized, no release cell moved
    eco1_netlist: 25 nets touched, 17 of them unrouted

=============================== ========
ECO figure                      Count
=============================== ========
Cells added                     8 tie cells
Cells removed or resized        0 (16 fillers give their sites to the tie cells)
Cells moved                     0
Pins reconnected                16
Nets routed                     25 (17 unrouted, 8 new)
Cells swapped to SLVT           0
=============================== ========

Before placing, the edit was checked locally against the synthesis of the patched RTL with Yosys
(``eco/eco1/equiv.tcl``): the D functions of the 10 changed registers are equal, the same check on an edit
with one pin put back fails, and the other 4,000 registers' D functions are equal to the release's. The
whole-design proof is sign-off's ``equiv`` check, which passed.

Routing time
------------

The detailed router builds a worker for each 7 x 7 gcell tile in every pass and skips a tile only when no
regular net runs in it. On a routed block every tile holds one, so the release's ECO round walked the whole
die in each of its five passes, for 22 delay cells (log of ``signoff_r4``, 8 threads)::

    [INFO DRT-0195] Start 0th optimization iteration.
    ...
    [INFO DRT-0199]   Number of violations = 3168.
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 523.

Most of its markers after the second pass were on untouched nets (461 of 468, 71 of them clock nets), and
the third pass ripped those up: the round changed the wiring of 284 nets that it had not touched, 76 of them
clock nets. ``eco/eco1/route.tcl`` holds every routed net that the ECO leaves alone as special wires for the
route (its shapes, patches included, copied into special wires, its own wire and guides set aside and put
back after), so the router works only where the changed nets run. Pin access runs in the edit session,
before any net is held, because the router crashes in ``updateDbAccessPoints`` when it computes pin access
with held nets.

On the 22-cell change of release 1.0, repeated at 4 threads, this took the detailed route from 4,891 s to
193 s, with 0 markers and no untouched net changed. On ECO 1 (8 threads)::

    eco1_route: 25 nets to route, listed in build/eco1/nadir_emt/7_1_eco_route_nets.txt
    eco1_route: 31058 routed nets held as special wires (708021 shapes) in 10.5 s
    eco1_route: 31058 held nets released in 1.8 s
    eco1_route: 0 violations after detailed routing
    eco1_route: detailed route took 125 s

======= ========= ==========
Pass    Markers   Seconds
======= ========= ==========
0       110       30
1       31        36
2       23        10
3       1         7
4       1         2
5       0         15
======= ========= ==========

Stage times of ``make eco1``: netlist edit, global route and pin access 116 s, detailed route and fill 139 s,
extraction 26 s, Vt swap 52 s, shift-mode timing 39 s, 379 s in all with the GDS. The hand-off views took
228 s.

Sign-off
--------

``eco1_r2`` is the sign-off command on the ECO layout with ``--record`` (8 threads, 777 s), after the
configuration fix below. It passed every check and wrote the ECO's rows of ``runs/signoff.csv``::

    PASS  frozen       6 of 6 items passed, 127 s
    PASS  equiv        6 of 6 items passed
    SIGNOFF PASS nadir_emt_eco1: 30 passed; not applicable: antenna, levels, faults, record

=============================== ======================== ========================
Figure                          Release 1.0 (signoff_r5) ECO 1 (eco1_r2)
=============================== ======================== ========================
Setup WNS, SS (func, mbist)     +31.9 ps                 +31.9 ps
Setup WNS, TT / FF              +249.3 / +299.9 ps       +249.1 / +299.9 ps
Hold WNS, SS / TT / FF          +16.7 / +16.5 / +9.5 ps  +16.7 / +16.5 / +9.5 ps
Cell area                       4,413.2 um2              4,413.5 um2
Wire length                     370,170 um               370,143 um
Power, sustained run            37.13 mW                 37.14 mW
IR drop at 1.25 x peak          10.47 / 11.88 mV         10.47 / 11.88 mV
Router markers, DRC             0, 0                     0, 0
Frozen figures                  n/a                      8 added, 0 removed, 0 resized, 0 moved,
                                                         25 nets rerouted
=============================== ======================== ========================

The own checks (Vt mix 0.1% SLVT, clock trees, scan shift through all 16 chains, IR map, LEF abstract,
timing models against sign-off) and the four-state check passed on the ECO layout in ``eco1_r1``. The
abstract and pin table of the ECO layout equal release 1.0's, and the Liberty views differ by at most
0.54 ps, in 140 pins' arcs.

Release 1.1
-----------

Release 1.1 is commit c936e5f. ``signoff_r6`` is ``make signoff`` (8 threads) in a clean clone of that
commit, on the build folder that holds both layouts. Every content key matched, so no stage ran again, and
it judged both levels in 1,807 s::

    SIGNOFF PASS nadir_emt: 30 passed; not applicable: frozen, antenna, levels, faults
    own-checks: PASS
    XCHECK PASS
    SIGNOFF PASS nadir_emt_eco1: 31 passed; not applicable: antenna, levels, faults
    own-checks: PASS
    XCHECK PASS
    make signoff exit 0 after 1807 s

Its record check held the ECO's figures to ``eco1_r2``'s and its goals held the ECO's size (8 of 8 goals
passed). ``release_1_1`` is the release run on the same checkout, with an output folder of its own::

    signoff run signoff/nadir_emt_eco1.toml --release -j 6 --out build/signoff_release_1_1
    SIGNOFF PASS nadir_emt_eco1: 31 passed; not applicable: antenna, levels, faults
    signoff --release exit 0 after 987 s

The ECO layout was built in the same build folder as release 1.0's, from the scripts as committed; it was
not built again from an empty build folder.

What failed or was not checked
------------------------------

- The first sign-off of the ECO layout (``eco1_r1``, ``make signoff-eco1``) failed two checks. ``frozen``
  failed on the configuration: its ``except`` list named the 16 removed fillers, which the check does not
  count as cells, so the names matched no change and the list was removed. ``record`` failed because
  ``runs/signoff.csv`` had no row for the configuration yet. Every other check, the own checks and the
  four-state check passed.
- Pin access still covers the whole die (about a minute), and the first passes still visit every tile that
  a changed net reaches, so the time follows the area of the changed nets.
- Held metal is not checked against held metal, so a marker already in the release layout is neither found
  nor repaired by the ECO route. Sign-off's routing and DRC checks judge the whole layout.
- The path in ``route.tcl`` that names held nets in a remaining marker, for a second run, has not been
  exercised, since no marker remained.
