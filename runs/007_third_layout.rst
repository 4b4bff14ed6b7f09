Third layout and the metal-free ECO round
=========================================

``make signoff THREADS=8`` was run on a clean clone of commit 4d7532a with an empty ``build`` folder. It
rebuilt everything to the routed and finished layout (``route_r3``), and sign-off of ``6_final`` then missed
setup at SS by 12.1 ps on one endpoint and shift-mode hold at SS by 4.8 ps on one endpoint, with every other
check passing. The checkout was then moved to commit cd609ff (the ECO round as a Vt swap, signed as
``7_eco``), and to 760ac39 after the extraction fix (``runs/005_eco_round.rst``). Each time ``make
signoff`` reran only the ECO round and what follows it, since the content keys of the earlier stages had not
changed. The run of 760ac39 is ``signoff_r3``.

Stage times
-----------

================= ======== ===============================================
Stage             Time     Note
================= ======== ===============================================
synthesis         25 s     23,597 logic cells
floorplan         10 s
power grid        44 s
placement         153 s
clock tree        209 s
shift-mode hold   68 s     122 hold buffers
routing           4,144 s  531 fanout and slew buffers, 697 hold buffers
finish            about 120 s with the GDS stream
ECO round         22 s extraction, 51 s swap, then the GDS stream
sign-off command  about 14 min at ``-j 8``
own checks        about 3 min, then the four-state check
================= ======== ===============================================

The ``make signoff`` of 4d7532a took 4,730 s up to the sign-off command; the ECO round, sign-off and own
checks of 760ac39 took 1,064 s.

What the flow changes gained
----------------------------

- Shift-mode hold: the clock gates now pass the shift clock in the flow's own repair, so the stash's gated
  registers are repaired. The scan-input paths came from -60.8 ps (14 endpoints) to -4.8 ps (1 endpoint) at SS.
- Functional hold at FF: +1.5 ps (was -3.4 ps on six input endpoints), from the 12 ps margin at global route.
- Data slew: no pin over 0.32 ns at any corner (was 11 at SS and 14 at FF), from the 30% margin and the
  fanout limit of 24 in the route stage.
- Setup: the route stage's added buffers left one path at -12.1 ps at SS after routing
  (``u_lookup_front.stage2_load_bank[0]`` to ``u_lookup_front.move_word[65]``). The ECO round swapped 42
  cells on the paths within 15 ps to SLVT and took setup at SS to +33.7 ps, with hold unchanged.

Figures
-------

=============================== ================================= =====================================
Figure                          Result                            Limit
=============================== ================================= =====================================
Setup WNS func SS / TT / FF     +33.7 / +249.5 / +303.8 ps, TNS 0 0
Setup WNS shift SS / TT / FF    +1,032.6 / +1,058.4 / +1,071.9 ps 0
Setup WNS mbist SS / TT / FF    +35.0 / +249.5 / +303.8 ps, TNS 0 0
Hold WNS func SS / TT / FF      +11.8 / +10.2 / +1.5 ps, TNS 0    0
Hold WNS shift SS / TT / FF     -4.8 / +2.9 / +1.1 ps             0 (TNS -4.8 ps, 1 endpoint, at SS)
Hold WNS mbist SS / TT / FF     +11.8 / +10.2 / +1.5 ps, TNS 0    0
Data slew, capacitance, fanout  no violation                      Liberty's limits
Clock-pin slew at TT            41.9 ps                           60 ps
Clock skew / latency            72.4 / 319.2 ps
Port skew                       35.0 ps
Utilization                     52.3%                             53% planned
Cells placed                    29,821 (4,420.4 um2 of cells)
Power at the workload           37.2 mW (macros 27.8 mW)
Static IR drop at peak          2.39% (16.7 mV)
Router violations, drc, lvs     0, pass (0 markers), pass
Vt mix                          0.2% SLVT                         at most 28%
=============================== ================================= =====================================

The sign-off verdict was FAIL: every check passed except the shift-mode hold item, which stands open in
``signoff/pending``, and ``record``, whose figures had moved from the first layout's; the run
``signoff_r3_record`` (same checkout and layout, ``--record``, 16 minutes) wrote ``runs/signoff.csv`` again and
ended ``SIGNOFF OPEN``: everything that failed is on the pending list. A later ``make signoff`` on this
layout checks its figures against that file.

The end points of the worst paths were kept in ``paths_r3.txt``, since replaced by ``paths.txt`` of the fourth
layout. ``congestion.png`` then showed the
global-route congestion of this layout's clock-tree database (``make congestion``): 96,664 cells of
0.57 um, none over capacity; the macros and the keep-out read as full since their blockages count as usage.

Own checks
----------

::

    vt_mix: PASS, SLVT is 0.2% of cells, at most 28%
    clock_trees:   core_clk registers  3898  170.1  194.1  215.6  45.5   (fast corner, ps)
    clock_trees: ring tree mean minus core tree mean -15.7 ps, tolerance 19.4 ps
    clock_trees: macro clock lead 41.1 ps at the fast corner, below 45 ps
    scan_shift: PASS, 16 chains shift their flush and random patterns at their reported lengths
    ir_map: VDD  12.28  15.35  2.19  u_insert_engine.u_search_queue.u_sram_queue.u_ram (102.4, 18.0) um
    ir_map: VSS  16.70  20.88  2.98  u_insert_engine.u_search_queue.u_sram_queue.u_ram (102.4, 17.7) um
    XCHECK PASS

The clock-tree check fails on the queue macro's lead (41.1 ps against 45 ps at the fast corner). The
banks lead by more than 45 ps. The queue lies about 100 um from the clock root at the south edge. The earliest
registers that drive it are on gated branches at 164 ps, so a 45 ps lead needs its clock pin by about 119 ps.
A BUFx16f at its two pins brought it from 16.2 ps to 41.1 ps. A repeater chain from the earliest tap lost
lead (-2.5 ps) and was not kept. Hold at its pins passes in sign-off with delay cells on its inputs.

Why shift hold still misses
---------------------------

The scan inputs' budget counts from the register nearest the mean clock arrival, which sign-off picks again
on the routed tree. The clock-tree stage gave the scan inputs 15 ps beyond the 10 ps margin. ``scan_in[11]``
to ``u_csr_file.counter[168]`` ends 4.8 ps short at SS after routing. The Vt swap cannot add delay, and a
rerouting ECO round costs a whole detailed route (``runs/005_eco_round.rst``). The fix for the next layout is
a larger scan-input margin at the tree, or a shift-mode hold repair at global route.
