Nadir-EMT integration notes
===========================

Nadir-EMT is hardened flat as one block, ``nadir_emt``, and you place it 64 times in the switch, once for
each of the four exact-match stages of each of the sixteen pipes. Every copy is identical and has its own
register-ring node, clocks, resets, scan chains and supply bumps. What the block does at its ports and
registers is specified in the interface document (``doc/interface.rst``), and how it is built in the
specification (``doc/specification.rst``). This document gives what you need to place, connect, feed,
time and test it in the chip.

Figures marked signoff_r4 come from the fourth layout, built by ``make signoff`` from a fresh clone of
commit 87104fd and judged in the sign-off run of that name. Figures marked model_r4 come from the same
layout, with its hand-off views written again by the current ``make handoff`` scripts and its port timing
repeated in sessions that reproduce sign-off's own to within 0.05 ps. They will change with the final
layout, and the files listed below always hold the figures of the layout that they were written from.

Hand-off views
--------------

``make handoff`` writes the views from the block's final database (after its ECO round) into
``build/handoff/``. The abstract, the two Liberty views and the pin table are also committed under
``views/``, each with a first line that names the target that wrote it. Every sign-off run compares the
committed copies with the ones just built, so the committed views always belong to the signed layout.

=============================== =============================================================================
File                            Content
=============================== =============================================================================
``nadir_emt.gds``               Layout
``nadir_emt.lef``               Abstract with the L-shaped outline, the keep-out free on every layer
``nadir_emt_slow.lib``          Timing model at the slow corner (SS, 0.63 V, 100 C)
``nadir_emt_fast.lib``          Timing model at the fast corner (FF)
``nadir_emt.v``                 Gate-level netlist without physical-only cells
``nadir_emt_slow.spef``         Parasitics, named to match the slow timing model
``nadir_emt_fast.spef``         Parasitics, named to match the fast timing model
``nadir_emt_func.sdc``          Functional-mode constraints, each port budget a plain number on its clock
``nadir_emt_shift.sdc``         Scan shift constraints, written the same way
``nadir_emt_mbist.sdc``         Memory BIST constraints, written the same way
``nadir_emt_pins.txt``          Pin order: name, direction, side, layer, centre and clock of every signal pin
``nadir_emt_clocks.txt``        Clock insertion delays at SS, TT and FF, and the arrivals the port budgets count from
``nadir_emt_scan_chains.tsv``   Scan chain order
``ir/``                         Static IR map at 1.25 times peak power, written by ``make handoff-ir``
=============================== =============================================================================

Three levels are handed over, and each has its own set of views:

============== ===================================== ========================== ==================
Level          Layout                                Built into                 Committed under
============== ===================================== ========================== ==================
1.0            ``build/nadir_emt/7_eco.odb``         ``build/handoff/``         ``views/``
1.1 (ECO 1)    ``build/eco1/nadir_emt/7_eco.odb``    ``build/eco1/handoff/``    ``views/eco1/``
1.2 (1 GHz)    ``build/grade1g/nadir_emt/7_eco.odb`` ``build/grade1g/handoff/`` ``views/grade1g/``
1.3 (ECO 2)    ``build/eco2/nadir_emt/7_eco.odb``    ``build/eco2/handoff/``    ``views/eco2/``
============== ===================================== ========================== ==================

The 1 GHz grade (1.2) is described under "The 1 GHz grade" below, and release 1.3 under "ECO 2".

Release 1.1 changes only the lookup's parity rule (interface, "Lookup port"). Its ECO adds eight tie cells
in the places of fillers and reconnects 24 pins inside the block, so nothing changes at the ports: the
abstract and the pin table of 1.1 equal those of 1.0 byte for byte, and the Liberty views differ only in
the cell area (15,697.406 against 15,697.057 um2) and by at most 0.54 ps in the arcs of 140 pins, most of
them key inputs whose compare logic the ECO reconnected.
A chip built with 1.0 takes 1.1 by exchanging the GDS, netlist, SPEF and Liberty views.

The netlist leaves out every cell without a signal pin (fillers of both threshold flavours and taps), and
``make handoff`` stops if a cell that stays has no Liberty view. Each Liberty view is written from this
netlist after it has been read and linked in OpenSTA against the kit's Liberty at that corner. The IR map
needs a sign-off run with power, so ``make handoff-ir`` is run after sign-off and the project's IR-map check.

Outline and keep-out
--------------------

The die is 160.272 x 196.560 um (width x height) with the core 1.08 um inside it on every side. A 24 x 24
um keep-out at the northeast corner of the die, from (136.272, 172.560) to (160.272, 196.560) um, is left
for the pipe's process and thermal monitor. It is a hard placement and routing blockage on every layer of
the block, the power mesh included, so you place the monitor there. Signals of the block use M1 to M7, and
M8 and M9 carry only its power mesh.

The abstract blocks the whole L-shaped footprint on every layer that the block occupies, and nothing on any
layer inside the keep-out. Its outline is an OVERLAP shape of two rectangles, placed last in the
obstructions. The kit's technology LEF has the OVERLAP layer commented out, so OpenROAD reads the abstract
with one warning (ODB-0176) and drops only the outline, while the obstructions on the routing layers still
leave the corner open. Add ``LAYER OVERLAP TYPE OVERLAP ; END OVERLAP`` to your technology LEF to keep the
outline. The project's check ``make lef-abstract`` fails if any shape of the abstract enters the corner or
if a pin differs from the layout in name, direction, layer or position.

Pins
----

Every data pin is registered right at the pin, and every output but ``cmd_ready`` comes straight from a
register. ``cmd_ready`` passes one gate that holds it low while the core domain is in reset. It can
pulse for a few tens of picoseconds after edge 2 of a core reset, so sample it only at ``core_clk`` edges.

=================================================== ======= ================================================
Pins                                                Side    Position
=================================================== ======= ================================================
``key_valid``, ``key_data[103:0]``                  West    Middle band, from the parser
``core_clk``, ``core_rst_n``                        West    Middle of the key pins
``result_*``                                        East    Middle band, to the action stage
``cmd_*``, ``status_*``                             South   East of the queue macro, to the table manager
``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``  South   East of the command pins
``ring_*``, ``ring_clk``, ``ring_rst_n``            North   Between the tables and the keep-out
=================================================== ======= ================================================

The pin table gives each pin's exact centre and layer (M4 on the west and east sides, M5 on the south and
north sides) and the clock that its budget is on. A scan pin is on ``scan_clk``, and a reset pin is marked
asynchronous. The supply pins are the M9 straps described under "Supply and bumps".

The port budgets, drivers and loads that the block was closed against are given in the specification under
"Timing budgets". The command and status outputs were closed with 10 fF of load and the others with 4 fF.

Clocks and resets
-----------------

============= ============ ============================================================================
Port          Frequency    Notes
============= ============ ============================================================================
``core_clk``  900 MHz      Lookup, engine, registers, MBIST and all nine macros
``ring_clk``  125 MHz      Ring node only, asynchronous to ``core_clk``
Both          100 MHz      Scan shift clock, driven into both clock ports by the pipe's clock
                           controller in shift mode
============= ============ ============================================================================

``core_rst_n`` and ``ring_rst_n`` are active low and may assert and release at any time, because each is
synchronized inside the block. Each reset must last at least 128 ns with both clocks running, and the two
may rise in either order. A domain's ports are closed until the fifth edge of its clock after its reset
rises, and the command port opens at edge 261 after a core reset, when the bank clear has ended. The
interface document gives what a reset of each domain alone does.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The table gives the arrival of the rising clock edge at the register clock pins and at the macro clock pins,
measured from the edge at the input of the pin's driver, with the constraints' ``BUFx2_ASAP7_75t_L`` driving
the pin and without derates. Clock gates are not counted as sinks. The core clock pin has 21.0 fF of load
(the model's pin capacitance), and the buffer takes 61 ps of the core tree's delay at SS and 22 ps at FF to
drive it (8 and 4 ps on the ring clock, model_r4), which a stronger driver of yours gives back.

======== ============= ================ ======= ========= ========= =========
Corner   Tree          Sinks            Count   Min ps    Mean ps   Max ps
======== ============= ================ ======= ========= ========= =========
SS       ``core_clk``  Registers        3,898   290.9     330.5     364.6
SS       ``core_clk``  Macro clocks     10      148.9     165.1     195.6
SS       ``ring_clk``  Registers        112     316.3     320.2     326.4
TT       ``core_clk``  Registers        3,898   214.1     242.6     268.7
TT       ``core_clk``  Macro clocks     10      100.4     116.1     144.7
TT       ``ring_clk``  Registers        112     227.2     229.3     233.3
FF       ``core_clk``  Registers        3,898   172.1     195.0     216.9
FF       ``core_clk``  Macro clocks     10      74.6      89.8      117.6
FF       ``ring_clk``  Registers        112     175.9     178.3     181.4
======== ============= ================ ======= ========= ========= =========

Figures of signoff_r4. The 3,898 core registers include the lockup latches, and the 10 macro pins are the
eight bank clocks and the queue's read and write clocks. The macros are clocked ahead of the registers on
purpose, as the specification derives under "Macro clock". The ring tree is built to the core tree's
delay, because both trees take one clock in shift mode.

Every port budget counts from the mean clock arrival at the block's registers, with the 5% derates of the
constraints, as sign-off measures it. Sign-off takes the register nearest the mean and counts a setup budget
from its late arrival and a hold budget from its early arrival, about 5% either side of the mean. The
hand-off constraints resolve each budget the same way to a plain number at the clock pin. An input delay is
the budget plus the arrival, and an output delay is the budget less it. Setup budgets take the late arrival
at SS and hold budgets the early arrival at FF, where each check binds.

========== =========== =========== =========== =========== ==============================================
Clock      SS mean     SS late     FF mean     FF early    Used in
========== =========== =========== =========== =========== ==============================================
core_clk   321.9 ps    347.8 ps    190.5 ps    176.1 ps    Key, result, command and status budgets
ring_clk   309.5 ps    336.9 ps    173.3 ps    159.7 ps    Ring budgets
scan_clk   321.6 ps    347.2 ps    190.0 ps    176.8 ps    Every port budget in shift mode
========== =========== =========== =========== =========== ==============================================

Figures of model_r4. For example, the key's 450 ps budget becomes ``set_input_delay -max 797.8`` and its
hold budget of 0 becomes ``-min 176.1`` on ``core_clk``. With these numbers, the hand-off functional
constraints give every budgeted port of the signed-off layout sign-off's slack to within 0.05 ps at SS setup
and FF hold (model_r4). Timed at the other corner, each budget is off by the difference of the two
arrivals, 120 to 150 ps, tighter for an input and looser for an output. Use the files for setup at SS and
hold at FF, or take the budgets from the specification and add the arrivals of the corner that you time.

Timing models
~~~~~~~~~~~~~

Each Liberty view is written in a session of its own with only its corner loaded, because with both
corners loaded the fast view takes the slow clock-to-output. Its arcs count from the block's clock pin,
with an ideal edge there. The views are written without ``set_driving_cell``, because the model would
otherwise count the assumed driver into every arc, the clock pin's included, and you add your own drivers on
top. The models cover the functional mode only.

OpenSTA sets the constraints' derates aside while it writes a model. Your cell derates reach the model's
clock-to-output arcs but never a setup or hold arc, so ``make handoff`` times every clocked input again with
the 5% derates in force (late clock and early data for hold, the reverse for setup) and writes those
margins into the view. It also times the same margins without derates, and stops if one differs from
OpenSTA's own by more than 0.05 ps. The derates add 10.9 to 15.6 ps to the input margins at FF and 18.5 to
26.7 ps at SS (model_r4). The clock-to-output arcs carry no derates, and each output has one of them, from
its latest path.

In your analysis, drive the clock pins from your own tree and apply your own cell derates to the model as to
the rest of the chip, but give its setup and hold arcs no check derate. Count each output pin's capacitance
in the model (the block's own wire to the pin, up to 12 fF) into the load of its clock-to-output table.

Comparison with sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

The project's check ``make liberty-ports`` applies sign-off's budgets, mean arrival, uncertainty and loads to
the model's setup and hold at each input and its clock-to-output at each output, and compares the slack that
results with sign-off's slack at that port on the same layout and corner. It fails if a budgeted port lacks
its arc or its slack. Its per-port table is written to ``build/checks/liberty_ports/``.

The first table splits the model's slack less sign-off's, per port in ps, for the views written from the
signoff_r4 layout before the derates were added to the input arcs. Each part is the change in port slack
when one setting of sign-off's timing is taken away, in the order of the columns, and the parts add up to
the difference to within 0.1 ps (model_r4). A range runs over the ports of the interface.

========== ======== ============== ========= ============ ======= ======= ============ ============
Interface  Check    Difference     Reference Derates      Driver  Clock   Data edge    Output arc
                                                                  edge
========== ======== ============== ========= ============ ======= ======= ============ ============
Key in     Setup SS -7.5 to 2.0    25.9      22.6 to 27.1 -39.0   -21.8   3.6 to 11.7  \-
Key in     Hold FF  44.7 to 49.5   14.4      13.3 to 15.4 15.0    6.6     -5.8 to -1.7 \-
Command in Setup SS -8.8 to -0.3   25.9      22.7 to 29.6 -39.0   -21.8   3.5 to 7.1   \-
Command in Hold FF  46.9 to 50.9   14.4      12.8 to 16.8 15.0    6.6     -3.4 to -1.6 \-
Ring in    Setup SS 46.4 to 47.7   27.4      20.4 to 24.3 -3.5    -4.1    3.5 to 6.2   \-
Ring in    Hold FF  25.9 to 28.4   13.6      11.6 to 13.0 2.0     1.7     -3.0 to -1.9 \-
Result out Setup SS 61.8 to 66.2   -25.9     23.5 to 26.7 42.4    21.4    \-           0.2 to 4.2
Result out Hold FF  -17.0 to -11.7 -14.4     12.7 to 14.1 -13.8   -6.8    \-           4.9 to 9.5
Status out Setup SS 63.9 to 70.6   -25.9     25.0 to 27.9 42.4    21.4    \-           0.5 to 4.9
Status out Hold FF  -13.6 to -12.1 -14.4     13.5 to 14.7 -13.8   -6.8    \-           6.8 to 8.8
Ring out   Setup SS 3.1 to 5.0     -27.4     21.3 to 22.6 4.1     4.1     \-           0.2 to 1.8
Ring out   Hold FF  4.4 to 5.7     -13.6     11.1 to 11.7 -1.8    -1.7    \-           10.0 to 11.3
========== ======== ============== ========= ============ ======= ======= ============ ============

Figures of signoff_r4 (difference) and model_r4 (parts). Status out includes ``cmd_ready``. The parts are:

- Reference. Sign-off sends an input's data from the early arrival of the reference register on a hold
  path and from its late arrival on a setup path, and gives no reconvergence credit against the capture
  clock, although both share the tree. At an output it takes the same arrivals as the required time. The
  check counts every budget from the mean instead.
- Derates. The 5% derates on the block's own clock and data paths, which OpenSTA leaves out of a model.
- Driver. The delay of the constraints' ``BUFx2_ASAP7_75t_L`` to the clock pin.
- Clock edge. The same buffer's slow edge at the clock pin (68 ps at FF and 140 ps at SS on ``core_clk``,
  7 and 14 ps on ``ring_clk``), which slows the block's first clock buffer. The model sees an ideal edge.
- Data edge. The buffer's edge at a data input, which slows the first cell behind it.
- Output arc. Each output has one clock-to-output arc, from its latest path. Without derates the earliest
  path is still 5 to 11 ps shorter at FF, because the kit's cells take the low end of their pin capacitance
  range on a min path. At SS the part is the error of the arc's load table.

The hold uncertainty (10 ps) and the budget are the same on both sides. At the ring inputs, for example,
``ring_in_data[0]`` has 43.2 ps of hold slack in sign-off and 71.4 ps in those views. Sign-off sends its
data at the reference register's early arrival (159.7 ps) instead of the mean (173.3 ps), 13.6 ps. The
capture clock path is 5% late and the data path (two hold buffers and the input buffer) 5% early, 8.9 and
3.9 ps. The buffer on ``ring_clk`` delays the capture clock by 3.7 ps (2.0 ps its own delay, 1.7 ps its
edge), and its edge on the data pin slows the data by 1.9 ps, which the model does not count. Together
that is 28.2 ps.

The current views carry the derates in their input arcs, which removes that part at the inputs. The table
below gives the check's difference for them and the margin that you must hold back when you time from the
model. The margin assumes that you time with your own clock tree, launch paths and cell derates as described
above, and that your clock and data edges at the pins are as slow as the constraints' buffer gives. It is the
clock edge at input hold and output setup, the data edge at input setup and the output arc at the outputs.
A faster clock edge needs less, and the other parts are covered by your own timing or make the model
pessimistic.

========== ======== ================ ================= ================
Interface  Check    Sign-off worst   Difference        Hold back
========== ======== ================ ================= ================
Key in     Setup SS 332.7 ps         -28.2 to -19.7    11.7 ps
Key in     Hold FF  25.0 ps          31.6 to 35.4      6.6 ps
Command in Setup SS 154.5 ps         -28.3 to -25.0    7.1 ps
Command in Hold FF  14.7 ps          34.1 to 35.5      6.6 ps
Ring in    Setup SS 3,684.8 ps       23.9 to 26.7      6.2 ps
Ring in    Hold FF  12.4 ps          14.6 to 15.7      1.7 ps
Result out Setup SS 362.4 ps         61.8 to 66.2      25.6 ps
Result out Hold FF  54.3 ps          -17.0 to -11.7    9.5 ps
Status out Setup SS 283.8 ps         63.9 to 70.6      26.3 ps
Status out Hold FF  70.9 ps          -13.6 to -12.1    8.8 ps
Ring out   Setup SS 3,827.7 ps       3.1 to 5.0        5.9 ps
Ring out   Hold FF  40.5 ps          4.4 to 5.7        11.3 ps
========== ======== ================ ================= ================

Figures of signoff_r4 (sign-off) and model_r4 (difference and margin). No port arc passes through an SRAM
macro, so no arc of these tables rests on the typical-only macro views. The eight reserved inputs
``cmd_entry[127:120]`` are unread and have no arc.

Supply and bumps
----------------

The block carries its own M8 and M9 mesh under a 50 um checkerboard of bumps, VDD and VSS alternating. The
grid is anchored on a VDD bump site over the centre of the keep-out at (148.272, 184.560) um from the
block's lower left corner. That bump belongs to the monitor's own supply and does not connect to the block.
The other bump sites fall at x = 48.272, 98.272 and 148.272 um and y = 34.560, 84.560, 134.560 and 184.560
um, which gives 5 VDD and 6 VSS bumps for the block.

The M9 straps run north to south, 1.6 um wide, each net every 8.333 um (a sixth of the bump pitch), VDD
centred at x = 8.689 + 8.333\ *k* um and VSS at x = 12.855 + 8.333\ *k* um. They reach from y = 1.071 to
195.489 um (VDD to 195.769 um), and the six straps east of x = 136.272 um stop at y = 171.560 um below the
keep-out. The M8 straps run east to west at the same pitch, VDD at y = 3.310 + 8.333\ *k* um and VSS at
y = 7.476 + 8.333\ *k* um. Under every bump site a VDD strap lies 2.083 um east (M9) and north (M8) of the
site and a VSS strap 2.083 um west and south, so a pad of either net covers two straps of its own net on
each layer. The straps are the VDD and VSS pins of the abstract, which give their exact positions for the
layout that you receive.

The straps end 1.07 um inside the die edge, so the pipe's grid cannot join them by abutment. It meets the
block only through the chip's bump pads on M9, one on each of the 11 sites, at least 16 um square and
centred on the site. Such a pad covers four straps, two of each net, and it connects to the two of its own
net. You must place each copy so that the chip's bumps land on these sites with the same polarity, which
holds for a step of a multiple of 100 um along one axis or of 50 um along both. Copies on a 200 x 200 um
pitch, for example, keep 39.7 um and 3.4 um of space between neighbours.

Static IR drop adds up across the levels. The block's own drop, from its bumps down to its cells, is held
to 3% of the supply on each rail at 1.25 times its peak-workload power, and that 3% is the block's whole
share. Whatever the package, the bumps and the chip drop above the block's pads comes on top, so the chip's
budget must leave the block's 3% aside. The measured drop already holds the 25% margin: in signoff_r4 the
drop at 1.25 times peak was 1.50% on VDD (10.5 mV, at the supply pins of bank 4) and 1.70% on VSS
(11.9 mV, at the queue macro), so the block leaves 1.50 and 1.30 points of its 3% share unused. One copy
takes 37.1 mW at TT on the sustained run (signoff_r4), 27.8 mW of it in the macros, which is 2.4 W for 64
copies.

``make handoff-ir`` copies the IR-map check's pictures (one a rail, 2 um bins, the worst bin white) and its
table into ``build/handoff/ir/``, and lists there the ten worst instances of each rail at 1.25 times peak.

Scan
----

The block has full scan in 16 chains, with ``scan_in[i]`` and ``scan_out[i]`` at the ends of chain *i*.
``scan_en`` is held low in functional and MBIST modes. The chains hold 250 or 251 flip-flops each, and
three of them (4, 11 and 12) have a lockup latch where they pass from the core clock tree to the ring clock
tree. Each scan flip-flop stores the inverse of its scan input, and a chain of odd length ends in an
inverter, so every chain shifts its input to its output unchanged. The scan ports are budgeted 3 ns in and
out on the shift clock.

``nadir_emt_scan_chains.tsv`` gives the order of every chain, one flip-flop a line, with the chain, its
position counted from ``scan_in``, the instance name and its functional clock. A lockup latch has the
position ``-`` and stands between the flip-flops above and below it.

In shift mode the pipe's clock controller drives its 100 MHz shift clock into both ``core_clk`` and
``ring_clk``, with ``scan_en`` high. The block's shift constraints treat the two pins as one clock
(``scan_clk``) with no skew between them, and the ring tree was built to the delay of the core tree for that
reason. Drive both pins from one point of the controller with wires of equal delay. Where a chain passes
between the trees, the lockup latch, clocked by the core tree, holds the bit for half a shift period.

Memory BIST
-----------

The MBIST controller of each copy is started and read over the register ring, one register access at a
time.

1. Write 0x5 to CONTROL (0x01). Bit 0 starts the run and bit 2 keeps the stash retries on.
2. Read STATUS (0x02) until mbist_busy (bit 1) has been seen set and is clear again, and mbist_done
   (bit 2) is set. mbist_done stays set from an earlier run, so it alone does not show that this run ended.
3. Read MBIST_FAIL (0x03). Bit *n* is set for each macro that failed (0 to 7 the banks, 8 the queue).
4. For a failed macro, read MBIST_ADDR\ *n* (0x08 + *n*) for the first failing address.

The interface document gives the run time under "Memory BIST". Most of the run is March C- on all nine
macros in parallel, and the clear of the banks follows it. mbist_busy falls when the clear starts, so step 2
can end while the clear still keeps the command port closed. A command or a clear in progress at the start
delays the run. The copies run independently, so you can start every copy on a ring before you poll the
first. The table and the stash are lost in every run, and lookups are answered with a miss and
``result_error`` until the clear has started. Constrain the block with the MBIST constraints for timing of
this mode.

Register ring
-------------

Each copy is one node of its pipe's register ring, and takes its node number from the enumeration frame
after a ring reset. Only one access may be outstanding on the whole ring. After a read or write the ring
master must send no frame until that access's response has come back to it, and it must not leave a gap
inside a frame. A node that receives an access while it still has one in progress discards it without a
response.

The 1 GHz grade
---------------

The grade is release 1.1's block, cycle for cycle at every port and with the same six-cycle lookup, built
for a 1.000 ns core clock. It drops into the 900 MHz part's 64 places with no floorplan change: its die,
keep-out, pins, pin order and bump sites are release 1.1's, and its LEF abstract and pin table equal 1.1's
byte for byte. Sign-off's frozen check compares its ports, pins, pin order and outline with release 1.1's
layout. A chip swaps the GDS, netlist, SPEF, Liberty views and constraints of ``views/grade1g/`` and
``build/grade1g/handoff/`` for 1.1's.

Only the core clock changes. ``ring_clk`` stays at 125 MHz, the scan shift at 100 MHz, and the
uncertainties and the port budgets in ps are release 1.x's, so the block keeps 111 ps less of each core cycle
at every core-clock port. The grade's constraints are release 1.x's with the core period and the bounds of
one core period at 1,000 ps (``grade1g/derive_sdc.py``).

Figures marked g1_r1 come from the grade's first layout; ``signoff_r7`` rebuilt it from an empty build
folder with the spare cells' supply pins connected, and wrote the same timing and the same abstract, Liberty
views and pin table, byte for byte.

The grade has its own placement and clock tree. Its mean register insertion delay is 324.6 ps at SS and
190.1 ps at FF on ``core_clk`` (1.1: 330.5 and 195.0 ps), and the macros lead the registers as in 1.1 (g1_r1,
``nadir_emt_clocks.txt``). It also carries 504 spare gates in 42 groups (specification, "Spare cells"), so
that a late fix to all 64 copies can be made in metal alone.

The timing models change with the layout. The table gives the range of each interface's arcs in the 1.1
views and in the grade's, at the first load of each table (``grade1g/compare_liberty.py``, g1_r1). Per pin
the arcs move by up to about 100 ps at SS either way, since every path was placed and buffered again; what
an integrator reads is the worst arc of each interface.

========================== ================ ====== ================== ==================
Interface                  Arc              Corner 1.1 (ps)           1.2 (ps)
========================== ================ ====== ================== ==================
Key in                     setup            SS     -89.9 to -1.0      -90.0 to -7.6
Command in                 setup            SS     -109.7 to 17.9     -74.9 to 20.2
Ring in                    setup            SS     -157.9 to -53.2    -166.0 to -63.3
Result out                 clock to output  SS     373.5 to 462.7     375.0 to 478.9
Status and ``cmd_ready``   clock to output  SS     395.1 to 456.8     357.0 to 464.2
Ring out                   clock to output  SS     403.9 to 435.7     410.6 to 454.4
Key in                     hold             FF     84.9 to 120.2      86.6 to 118.9
Command in                 hold             FF     75.9 to 130.5      71.2 to 105.4
Ring in                    hold             FF     99.0 to 136.3      104.5 to 141.9
Result out                 clock to output  FF     226.6 to 267.3     224.8 to 275.0
Status and ``cmd_ready``   clock to output  FF     241.2 to 267.2     216.1 to 273.3
Ring out                   clock to output  FF     222.9 to 237.6     227.2 to 248.3
========================== ================ ====== ================== ==================

The latest result and ring outputs arrive 16.2 and 18.7 ps later at SS than in 1.1, and the earliest status
output 25.1 ps earlier at FF, which takes that much from the table manager's hold on ``status_*``. The
ring inputs ask for up to 9.5 ps more hold at SS and 5.6 ps more at FF. In the grade's sign-off the tightest
ports are the command inputs at SS setup (+47.7 ps, against +154.5 ps in 1.1) and the ring inputs at FF
hold (+7.5 ps), both as sign-off counts them from the reference register (g1_r1). The own check
``liberty-ports`` compares the grade's views with its sign-off as for 1.x (g1_r1). Its differences per
interface lie within 6 ps of 1.1's; the largest change is at the status outputs' hold at FF, -19.4 ps
against -13.6 ps, where the model is the more pessimistic. Where the model is optimistic the differences
moved by at most 1.2 ps (key and command hold up to +36.6 ps, ring-in setup +27.9 ps and hold +16.4 ps,
ring-out hold +6.6 ps), so the hold-back margins of "Comparison with sign-off" are the ones to use with the grade's views.

The power of one copy rises with the clock: the macros' energy per access is release 1.x's, so their
power scales by 1,000 / 900, and the standard cells' switching with it.

What the views rest on
----------------------

The SRAM macros have typical-only Liberty views. Sign-off derates them by 10% each way at every corner, so
every path that passes through a macro is an estimate at both corners. No port arc of the timing models
passes through a macro, but the macro clock pins are among the sinks of the models' clock tree figures. The
macros have no layout in the kit, so they are empty boxes in the GDS, and their power figures come from
the typical views' clock-pin energy.

The kit has one set of extraction rules, so both SPEF files hold the same values and the slow and fast
timing differ only in the cells. The power figure is at TT and the IR drop at the 0.7 V typical supply,
both on the testbench's sustained run.

Open items
----------

The sign-off state of the block, with every measured figure against its target, is kept in the README. If
the README says that the block is not signed off, the views above come from the best routed database, and
the items listed there are still open.

ECO 2
-----

Release 1.3 is the grade's layout with one change in metal: a way whose word has odd parity is never free
to the insertion engine, so an upset that clears a valid bit no longer lets an insert write over the key
(interface, "Lookup port" and "Recovering from a parity error"). Nothing changes at the pins. The die,
keep-out, pins, pin order, bumps, clock tree and every cell with its place are the grade's, so the LEF
abstract and the pin table equal 1.2's. The ECO reconnects 16 of the grade's spare cells and routes 36 nets
again; the base layers and the masks named in the run record of ECO 2 are 1.2's.

What the table manager sees changes only after an upset. A key whose valid bit was cleared keeps missing
with ``result_error`` high and counting in LOOKUP_ERRORS, where 1.2 lost it without an error at the next
insert into its bucket. An empty way hit by an upset now keeps raising errors on lookups of its bucket
until the next clear. The manager's recovery after a parity error (which command, which answers, and the
memory BIST run that clears the table) is given in the interface document.

The 900 MHz part can take the fix only with this layout, because release 1.1 has no spare cells. The same
layout is judged under release 1.x's limits and constraints at 1.111 ns (``signoff/nadir_emt_eco2_900.toml``),
with its outline, pins and bumps equal to 1.1's. A chip on the 900 MHz part takes 1.3 by exchanging the GDS,
netlist, SPEF and views as for the grade. ``make eco2-handoff`` writes the constraints of every mode at
1.111 ns into ``900mhz/`` of the hand-off folder, with the same file names as the 1 GHz set beside them.
Both sets come from the same layout and the same measured clock arrivals, so they differ only in the
period and in the one-period bounds of the scan outputs, the resets and the ring crossing; the port budgets
are equal. The Liberty views are the 1 GHz ones, whose arcs do not depend on the period. As for every set,
the port budgets are resolved for setup at SS and hold at FF, so a hold check at SS with these files shows
false misses.


Release 2.0
-----------

Release 2.0 is release 1.3's function, cycle for cycle at every port, with clock gates in front of the nine
macro clock pins and of the register groups that idle on the sustained run (specification, "Release 2.0").
It is a new layout in release 1.3's die, keep-out, pins, pin order and bump sites: its LEF abstract and pin
table equal 1.3's byte for byte, and sign-off's frozen check compares its ports, pins, pin order and
outline with 1.3's final database. The same layout is signed off at 1.000 ns and at 1.111 ns, so one set of
files serves both parts. A chip takes 2.0 by exchanging the GDS, netlist, SPEF, Liberty views and
constraints for 1.3's:

============== ============================================ ============================== ==================
Level          Layout                                       Built into                     Committed under
============== ============================================ ============================== ==================
2.0            ``build/release2/nadir_emt/8_skew.odb``      ``build/release2/handoff/``    ``views/r2/``
============== ============================================ ============================== ==================

As for 1.3, ``900mhz/`` in the hand-off folder holds the constraints of every mode at 1.111 ns beside the
1 GHz set, with the same port budgets, and the Liberty views serve both clocks.

Nothing changes at the pins, and the table manager sees no difference. The register ring, the MBIST
controller and its registers, the scan chains' count and lengths and the reset behaviour are 1.3's. The
gates inside are transparent in shift mode, so the scan test runs as before; the order of the flip-flops
in each chain is this layout's own (``nadir_emt_scan_chains.tsv``). The layout keeps the grade's spare-cell
plan, 546 spare gates in 42 groups with their tie cells, so that a later fix to all 64 copies can again be
made in metal.

What does change for the chip is the clock tree inside the block and the timing models. Every gated branch
adds a gate's delay, so the registers' mean clock insertion delay rises from 324.6 to 378.2 ps at SS and
from 190.2 to 223.2 ps at FF, and the ring tree follows it (375.1 and 208.6 ps); the macro pins lead the
registers by 58.0 to 77.2 ps (banks) and 39.4 ps (queue) at FF after OCV (``nadir_emt_clocks.txt`` of both
releases, own check ``clock-trees``). A top that balances its tree to the block's insertion delay must
take the new figures. The timing models change with the layout; per interface, at the first load of each
table (``grade1g/compare_liberty.py`` on ``views/eco2/`` and ``views/r2/``):

========================== ================ ====== ================== ==================
Interface                  Arc              Corner 1.3 (ps)           2.0 (ps)
========================== ================ ====== ================== ==================
Key in                     setup            SS     -89.8 to -7.5      -141.3 to -32.2
Command in                 setup            SS     -74.9 to 20.2      -169.7 to -37.5
Ring in                    setup            SS     -166.0 to -63.3    -144.3 to -97.7
Result out                 clock to output  SS     375.0 to 478.9     405.0 to 645.4
Status and ``cmd_ready``   clock to output  SS     357.1 to 464.2     371.7 to 455.0
Ring out                   clock to output  SS     410.6 to 454.4     459.8 to 499.9
Key in                     hold             FF     86.5 to 118.8      98.6 to 139.5
Command in                 hold             FF     71.2 to 105.4      102.8 to 146.7
Ring in                    hold             FF     104.5 to 141.9     128.8 to 137.3
Result out                 clock to output  FF     224.8 to 275.1     236.8 to 354.8
Status and ``cmd_ready``   clock to output  FF     216.1 to 273.3     223.2 to 265.6
Ring out                   clock to output  FF     227.2 to 248.3     254.1 to 272.8
========================== ================ ====== ================== ==================

The arcs include the block's own clock insertion, so most of each shift is the later tree: the inputs need
less setup and more hold, and the outputs come later. The latest result output, ``result_action[8]``,
comes 166.5 ps later at SS than 1.3's latest; every port still meets its budget in sign-off, which times
the budgets of the specification at the block's pins, so a top that uses the budgets needs no change, and
a top that times the models directly must take these arcs.

One copy takes 29.49 mW at TT on the sustained run at 1.000 ns and 26.61 mW at 1.111 ns (runs r2_rec5 and
r2_900_rec5), of which the nine macros take 20.70 and 18.70 mW, which is 1.89 W and 1.70 W for 64 copies
against 2.62 W and 2.37 W with 1.3. The macro share is an estimate on the kit's views, which charge an idle
clock edge as much as an access; a compiled SRAM's idle edge costs far less, so with real macros the saving
from their gates is smaller, while the standard cells' own saving (8.79 against 10.21 mW at 1.000 ns) does
not rest on the macro views. Static drop at the new peak is 1.32% at 1.000 ns and 1.19% at 1.111 ns
(sign-off), and at 1.25 times that peak the own check ``ir-map`` reads 1.29% on VDD and 1.64% on VSS at
1.000 ns and 1.17% and 1.48% at 1.111 ns (signoff_r10), against 1.66% and 1.87% for 1.3 at 1 GHz
(e2_own). The bump sites, straps and polarity are 1.3's, so the chip's grid needs no change, and
``make signoff-r2`` copies the IR map into ``build/release2/handoff/ir/``.

ECO 3
-----

Release 2.0.1 is release 2.0's layout with one change in metal: ``cmd_ready`` is low at every edge at
which the core domain is in reset, so no command can be transferred once the internal reset has asserted
(interface, "Reset"). In release 2.0 the pin could be high at edge 3 after ``core_rst_n`` falls, and a
command taken there got no status. Everything else at the ports is 2.0's, edges 1 and 2 of a reset
included. The die, keep-out, pins, pin order, bumps, clock tree and every cell with its place are 2.0's,
so the LEF abstract and the pin table equal 2.0's byte for byte, and the same layout is signed off at
1.000 ns and at 1.111 ns. A chip takes 2.0.1 by exchanging the GDS, netlist, SPEF and Liberty views for
2.0's:

============== ============================================ ============================== ==================
Level          Layout                                       Built into                     Committed under
============== ============================================ ============================== ==================
2.0.1          ``build/eco3/nadir_emt/7_eco.odb``           ``build/eco3/handoff/``        ``views/eco3/``
============== ============================================ ============================== ==================

``make eco3-handoff`` writes the 1 GHz views and the constraints of every mode at 1.111 ns into
``900mhz/`` beside them, as for 2.0, and ``make signoff-eco3`` copies the IR map into ``ir/``.

The pin now comes from the ready register through one NOR2 that the synchronized reset holds low. Its
clock-to-output arc grows by up to 68.3 ps at SS and 63.1 ps at FF (506.0 ps against 437.6 ps at SS at the
first load), and the port still meets its budget with 157.0 ps of setup at SS at 1.000 ns. Where the
register rises at edge 2 of a core reset, the pin pulses high after that edge until the reset reaches the
gate, for up to 24.8 ps at SS and 38.9 ps at FF, and is low again long before edge 3. Sample ``cmd_ready``
at ``core_clk`` edges only, as the interface's timing gives it. The other arcs move by less than 2 ps,
apart from the scan and reset outputs, whose clock-to-output grows by up to 13.7 ps through the reset tree
that the gate now loads. Power, the IR map and the clock insertion delays are 2.0's.
