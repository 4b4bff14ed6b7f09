Shift-mode hold at the scan inputs
==================================

Run signoff_r3 missed shift-mode hold at SS on one endpoint::

    slack  min  hold  -0.004845  u_csr_file.counter[168]$_SDFFE_PN0P_/SI  scan_in[11]

The clock-tree stage had repaired shift hold with a 10 ps margin and 15 ps more on the scan inputs. To find
out where the slack went, each of the 16 scan-input paths was timed in both clean-checkout layouts at four
points: (a) the clock-tree stage on placement estimates, repeating ``flow/cts_shift.tcl``, (b) global route
on its estimates, as ``flow/route.tcl`` reads them, (c) the routed layout with sign-off's extraction, and
(d) sign-off's own per-endpoint slack. Each input has one hold endpoint, the same register at every stage,
corner and run.

Movement
--------

Slack movement over the 16 inputs of signoff_r3, in ps (signoff_r2 is alike):

=================== ============================ ============================
Step                SS: mean (min to max)        FF: mean (min to max)
=================== ============================ ============================
(a) to (b)          -2.8 (-17.1 to +11.6)        -2.7 (-15.5 to +15.9)
(b) to (c)          -21.9 (-48.2 to +10.4)       -15.3 (-41.6 to +7.2)
(c) to (d)          -0.4                         0.0
(a) to (d)          -25.0 (-56.3 to +2.8)        -18.0 (-42.9 to -2.3)
=================== ============================ ============================

The largest drop from (a) to (d) over both layouts was 57.1 ps at SS (``scan_in[4]`` in signoff_r2).

The flow's own timing of the extracted layout matched sign-off within 0.4 ps, so constraints and libraries
are not the cause. The movement is on the data side. On ``scan_in[11]`` the 167 um wire from the port's
buffer to the flip-flop carries 28.9 fF in the placement estimate, 26.8 fF in the global-route estimate
and 14.0 fF in the extraction, and the data path takes 122, 120 and 68 ps at SS. The clock arrivals move
by 13 to 54 ps between the stages, but the reference register of the port budget moves with them, and the
capture-minus-reference gap changes by only -2.8 ps on average.

Global route therefore reads these paths no closer than the clock-tree stage: a repair there would need
about 48 ps of margin at SS against 57 ps at the tree. The repair stays at the clock-tree stage, and the
scan inputs alone get a margin that covers the measured movement: their minimum input delay is lowered by
55 ps for the repair, on top of the 10 ps repair margin, in place of 15 ps.

The same reading found that ``flow/cts_shift.tcl`` held the scan enable at only 91 of 4,007 flip-flops,
since a pin path built from an instance name with escaped brackets matched nothing (1,001 STA-0363
warnings in the stage's log of signoff_r3). The other flip-flops were timed and repaired on their
functional D paths as well. The pins are now found through their cells, and the stage holds all 4,007.

The root cause, a wire estimate of about twice the extracted capacitance on long signal wires, was not
changed: calibrating the wire model moves every repair before routing and was left for a later layout.

Result
------

=============================================== ==================== ====================
Shift mode                                      signoff_r3           signoff_r4
=============================================== ==================== ====================
Flip-flops with the scan enable held (tree)     91                   4,007
Hold buffers inserted in shift mode (tree)      122                  123
Worst hold after the tree's repair, SS / FF     +20.8 / +9.9 ps      +11.6 / +9.7 ps
(repair view, scan inputs lowered by 15 / 55)
Scan-input hold in sign-off, SS / TT / FF       -4.8 / +2.9 / +5.7   +59.0 / +44.9 / +37.5
Worst shift hold in sign-off, SS / TT / FF      -4.8 / +2.9 / +1.1   +16.7 / +16.5 / +9.5
=============================================== ==================== ====================

In ``signoff_r4`` the scan inputs kept at least 59.0 ps of hold at SS and 37.5 ps at FF, so the layout
did not use the whole allowance, and the buffers that it cost sit on 16 paths with over 1 ns of setup slack.
The movement of each input from the tree to sign-off was not timed again on this layout. The record of the fourth layout
(``011_fourth_layout.rst``) has its other figures.
