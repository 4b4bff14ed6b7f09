ECO round with a partial reroute
================================

The ECO round of the third layout (``signoff_r3``) is a metal-free Vt swap, so it cannot add the delay cells
that shift-mode hold at SS still needs (``scan_in[11]`` to ``u_csr_file.counter[168]``, -4.8 ps). These runs
found why the earlier rerouting rounds did not converge, and tried a round that adds delay cells and reroutes
only their nets. All of them ran on copies of ``signoff_r3``'s ``6_final.odb`` in a build folder of their
own.

Cause
-----

The first rerouting round extracted the layout in its own session before it edited and routed it. The
extraction rewrites every net's wire in the database, in another order and without its patches (net
``_00000_`` loses its four ``RECT`` patches on M2 and M3 in the DEF written after it). The detailed router
then reads these wires as they stand, and every net of the block carries markers.

The round was repeated with a single delay cell (``HB1xp67`` in front of ``u_csr_file.counter[168]/SI``, two
nets unrouted, no other cell moved, all fillers removed as before, 3 threads)::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 20% with 0 violations.
        Completing 30% with 597509 violations.

The router's own checker (``drt::check_drc``) was then run on a 40 um strip across the middle of the die,
once on the database as read and once in a fresh session after ``extract_parasitics``, with no edit in
either:

=============================== ======================== ==========================================
Check of the 40 um strip        Markers                  Largest groups
=============================== ======================== ==========================================
database as read                183 on 109 nets          108 end-of-line keep-out (M2 to M5)
after extraction                73,182 on 8,015 nets     Min Area M2 6,287, Rect Only M3 5,995,
                                                         Short M3 5,949, Metal Spacing M3 4,935,
                                                         Enclosure M5 4,783
=============================== ======================== ==========================================

The checker stops at 10,000 markers of a type, and five types reached that cap after extraction, so 73,182
is a lower bound. None of these nets had been touched. The other suspects were ruled out on the round itself:
locked legalization moved none of the untouched cells, and the fillers were either all removed (first round)
or removed around the new cells and checked not to lie under them (round below).

Fix
---

The round is now split into sessions, and the session that edits and routes never extracts:

- ``flow/eco_extract.tcl`` extracts a stage's database (``ECO_STAGE``) and writes only its SPEF.
- ``flow/eco_timing.tcl`` times one mode on that SPEF and lists every endpoint under 10 ps of hold slack at
  either corner, with its setup slack. Shift mode goes first. The functional list also carries the shift
  list's endpoints with their functional slack.
- ``flow/eco_reroute.tcl`` puts the smallest delay cell that clears the margin in front of each listed
  endpoint, where setup keeps 50 ps in both modes. It removes fillers only around the new cells, locks
  every other cell for ``detailed_placement``, refuses a moved cell or a filler under a new cell, unroutes the
  new cells' nets, and routes them. With no endpoint listed it writes the database unchanged and skips the
  route.
- ``flow/eco.tcl`` then swaps Vt on the rerouted layout's extraction, as before.

In shift mode the timing sessions move the scan-enable case to the SE pins and set the port budgets again
from the mean arrival, so that the gated registers are timed as in sign-off. The flow then read
``scan_in[11]`` at -4.5 ps (SS) and +5.7 ps (FF), against -4.8 and +5.7 ps in ``signoff_r3``. The ECO rule
runs these sessions at the flow's thread count.

Round on the third layout
-------------------------

The lists gave 18 endpoints: ``scan_in[11]``'s, seven scan-path SI pins, and ten functional D pins (four
command inputs, five stash registers and one search-queue register). Each got one ``HB1xp67``, predicted from placement estimates to leave
at least 17 ps of hold slack at FF and at least 82 ps of functional setup slack at SS (``u_stash.entry_key[755]``).
Placement and unrouting went as planned::

    ECO reroute: 1197 fillers removed
    ECO reroute: new cells legalized, no other cell moved
    ECO reroute: 36 nets unrouted, listed in .../7_1_eco_route_nets.txt

The detailed route kept the untouched wires and found few markers, against 597,509 with the extraction in the
session::

        Completing 30% with 142 violations.
        Completing 60% with 249 violations.
        Completing 90% with 381 violations.
    [ERROR DRT-1231] Pin u_stash.entry_action\[80\]$_DFF_P_/SE does not have access point

The router stopped 17 minutes into its first pass, before it wrote its marker report. The pin lies on an
untouched scan-enable net (``net7719``, 25 loads), 8.4 um from the nearest new cell
(``u_stash.entry_key[549]``'s).

================================= ==================== ======================================
Round (4 threads unless noted)    Markers, first pass  Result
================================= ==================== ======================================
``eco_d12`` (8 threads)           561,554 at 30%       stopped after 13 minutes
1 cell, extraction in session     597,509 at 30%       stopped after 8 minutes
(3 threads)
18 cells, no extraction           381 at 90%           DRT-1231 at 17 minutes
================================= ==================== ======================================

Step times of the last round: the functional list 52 s (the shift list was not timed), global-route start, estimates and
shift timing 20 s, choosing the cells 162 s (the estimate is made again after each change), placement 32 s, global route
under 1 s, pin access 172 s, track assignment 14 s, and the first routing pass about 17 minutes until the
error, 27 minutes for the session in all.

What failed or was not checked
------------------------------

- No rerouted database was written, so the hold and setup figures after the round, router markers at the end,
  DRC, LVS and sign-off of it were not measured. Hold and setup before the round are those of ``signoff_r3``.
- The 381 markers of the first pass were not broken down by type and layer, because the report is written at
  the end of the pass. The next run should use ``-drc_report_iter_step 1``.
- DRT-1231 on an untouched net is a known trap of an ECO route on a routed block. A new cell changes the
  access to its neighbours' pins, so the round now also unroutes the signal nets of every cell within one row
  and 3 um of a new cell (clock nets keep their wires). The round on the third layout was not run again.

Round on the fourth layout
--------------------------

On the finished layout of ``route_r4`` the round added 22 delay cells, unrouted 1,033 nets (the new cells'
nets and the signal nets of 467 cells beside them) and routed them to no marker in five passes and 41
minutes at 8 threads. Sign-off of that layout (run ``eco_r4``, ``--only`` placement, parasitics, slack,
electrical, routing, drc and lvs) passed every check, and the round moved the slacks as follows:

========================================= ================ ================
Sign-off figure                           Before the round After the round
========================================= ================ ================
Setup WNS at SS (after the Vt swap)       +31.8 ps         +31.9 ps
Hold WNS, all modes, SS / TT / FF         +17.2 / +14.3 /  +16.7 / +16.5 /
                                          +7.0 ps          +9.5 ps
Scan-input hold at SS / FF                +59.3 / +36.6 ps +59.0 / +37.5 ps
Endpoints under 10 ps of hold at FF       22               4 (9.5 to 9.8 ps)
Router markers                            0                0
========================================= ================ ================

The four endpoints left under 10 ps were not on the list before the round: their wires were rerouted as
neighbours of new cells. The record of the fourth layout (``011_fourth_layout.rst``) has the router's passes.

- ``HB1xp67`` is used although the route stage's hold repair uses ``HB2xp67`` to ``HB4xp67`` only. It drives
  one pin beside it.
