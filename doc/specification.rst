Nadir-EMT specification
=======================

Nadir-EMT is the exact-match flow table of one stage of a switch pipe. It holds 2,048 flow entries in two
cuckoo tables of four ways each, answers one lookup a cycle with a hit and a 16-bit action pointer six
cycles after the key, and takes insert, delete and modify commands from the table manager. An insert that
finds both candidate buckets full starts a breadth-first displacement search and a sequence of moves, and
an entry that still finds no place goes to a stash in flip-flops. Configuration, counters and memory BIST
are reached over a register ring.

The switch has sixteen pipes of four 100GbE ports, each pipe with four exact-match stages, so the block is
placed 64 times. It is built in ASAP7 at 900 MHz with about 23,750 logic cells and nine SRAM macros. A pipe
delivers at most 595 million 64-byte frames a second, which is 0.66 lookups a cycle at 900 MHz, so lookups
occupy at most two cycles in three and the third is left to the insertion engine.

Everything that you can see at the ports and registers (port list, timing, codes, entry format, hash
matrices, placement rules, ring frames, register map, reset behaviour and the outcome when requests meet)
is specified in the interface document (``doc/interface.rst``). This document describes how the block is
built and derives its sizes, budgets and margins. The chip team's view of the block is in the integration
notes (``doc/integration.rst``). The reference model is ``model/nadir_model.py``.

Table organization
------------------

Each table has 256 buckets of four ways. A way is one 128-bit word (key, action pointer, valid and even
parity), and each of the eight banks is a 256 x 128 single-port SRAM (``fakeram_256x128``) that holds one
way of every bucket of its table. Table 0 is banks 0 to 3, indexed by ``h0``, and table 1 is banks 4 to 7,
indexed by ``h1``. Both hashes are fixed H3 hashes of the 104-bit key to 8 bits.

A lookup reads bucket ``h0`` in banks 0 to 3 and bucket ``h1`` in banks 4 to 7 in the same cycle, so each
lookup uses every bank once and the banks can stay single-port. The engine gets the banks at edge *E*
only if no key was sampled at edge *E* - 2. At line rate this leaves at least one edge in three, so an
engine access waits at most two edges.

Lookup pipeline
---------------

The 1,024 bits of read data never leave the banks. Each bank has a bank slice placed beside its pins that
compares the stored key with the lookup key, checks the valid bit and parity, and sends on only a hit bit,
the action pointer and an error bit. The key is broadcast instead of the data, and a 104-bit register near
each bank row holds the copy that the slices of that row compare with. A third copy feeds the stash
compare. The three copies carry a keep attribute so that synthesis does not merge them.

======= ============================================================= ================================
Stage   Work                                                          Where
======= ============================================================= ================================
0       ``key_valid`` and ``key_data`` registered at the pin          West edge
1       ``h0`` and ``h1`` computed and registered, bank slot granted  West end of the middle band
2       Bank address and key driven to both rows, key registered at   Middle band, bank channels
        each row, SRAM latches the address
3       SRAM read, way compare, parity, stash compare, registered in  Bank channels, stash
        each slice
4       Select among eight ways and the stash, registered             East end of the middle band
5       Result registered at the pin                                  East edge
======= ============================================================= ================================

A key sampled at edge *n* loads the result registers at edge *n* + 5, so ``result_valid`` is sampled high
at edge *n* + 6. The requirement allows seven cycles. The seventh is held in reserve for a repeater stage
on the long wires of stage 2 or 4. It is not used, and adding it would change the latency in the
interface document.

While a key is being moved, or copied out of the stash, it matches in two places for a few cycles, and both
copies carry the same action pointer. The stage-4 select forms both the OR and the AND of the matching
action pointers. When they are equal the result is a clean hit. When they differ, or a way read has a parity
error, the result carries the OR with ``result_error`` set and counts in LOOKUP_ERRORS. Each slice
registers the parity of its word in stage 3, and the error is qualified by the lookup read alone, so an
upset that stops a way from matching is still seen. Release 1.0 qualified the parity with the way's match
and ignored it on every other way.

Insertion engine
----------------

The engine owns the command port, the stash, the search queue and the move sequencer, and it serves one
command at a time. ``cmd_ready`` comes from a register and is never high at two consecutive edges, because
the engine sees a command only one cycle after it passes the pin register. One command every two cycles is
still far more than the table manager needs. A gate between the register and the pin holds ``cmd_ready``
low while the synchronized core reset is asserted (see "ECO 3").

An insert first reads both candidate buckets and compares the stash, and answers ``exists`` if the key is
present. Otherwise it writes the first free way, table 0 first. Delete and modify read the same buckets and
the stash and change the matching way or stash slot in one write.

A way is free when its valid bit is clear and its word has even parity. Each bank slice registers the free
flag in stage 3 beside the parity flag, from the same read, so the engine never writes over a word whose
valid bit an upset cleared, and a search treats such a way as full. Releases 1.0 to 1.2 registered the
inverted valid bit alone. Release 1.3 made the change in metal, with a two-gate term per bank built from
the 1 GHz grade's spare cells (see "ECO 2").

Bank requests
~~~~~~~~~~~~~

The engine holds one bank request at a time in a register until ``lookup_front`` grants it. A request reads
the four banks of one or both tables, or writes one bank from the move register, and can ask for the read
data of one bank to be loaded into the move register. For a request granted at edge *G*, the engine
response (hit, free and alternate bucket of every way, and the stash slots that match) can be used at edge
*G* + 3. Hit and free are zero for a table that the request did not read. Search reads carry a 2-bit tag,
so the engine can match each answer to the record that asked for it while several are in flight.

Search
~~~~~~

If all eight candidate ways are full, the engine runs a breadth-first search three levels deep. The search
queue is a 128 x 64 1R1W register file (``fakeregfile_128x64``). Each row holds the four sibling records
that one expansion produces, with the way given by the slot. The two level-1 rows come from the insert's
own read, so a full three-level search uses 2 + 8 + 32 = 42 rows and a single row write for each
expansion.

============= ====== ==============================================
Field         Bits   Content
============= ====== ==============================================
Alternates    32     Four 8-bit buckets, one for each slot
Bucket        8      Bucket of the four records
Table         1      Table of the four records
Level         2      1 to 3
Parent row    6      Row of the record that was expanded
Parent slot   2      Slot of that record
Unused        13     Written as zero
============= ====== ==============================================

Expanding a record reads its alternate bucket in the four banks of the other table. A free way ends the
search. Otherwise the bank slices compute the other hash of the four stored keys, and the four children are
written as one row, down to level 3. One expansion is a loop from queue read through bucket read and
alternate hash to the enqueue of its children. It takes 5 cycles when no lookup is in the way and at most 7
at line rate, because the bucket read waits at most two edges for a bank slot. The loop holds two SRAM
reads and cannot be pipelined away, but several records can be in flight at once. A row can be read at
the earliest one edge after its write. Records are judged in the order that the interface document gives,
so the result equals the in-order search whatever is in flight. When a free way is found, the answers still
in flight are let through and ignored before the moves start.

Moves
~~~~~

The move sequencer walks the path back from the free way. For each step it reads the source entry again,
writes it to its destination, and lets the next step overwrite the source only after that write has taken
effect. A key is therefore in one of its buckets in every cycle, and a lookup, which reads all eight ways
in one cycle, never misses it. The last write puts the new entry into the level-1 way.

A move always crosses from one table to the other, and the read data of a row never leaves its slices. The
four slices of each row drive a 128-bit move bus into one move register in the middle band, which feeds the
write data of every bank. The register loads the chosen bank's read data one edge after the read is granted.
The engine can also load it directly, in any cycle, with the new entry or with zeros for a delete. If both
loads fall in one cycle the direct load wins. While the clear runs, the bank write data is forced to zero
instead.

Each step has a fixed cycle count of 7, counted from the edge *A* that loads the step's read request to the
edge that grants its write. The read is granted at the first edge from *A* + 1 at which no lookup takes
the banks, so at *A* + 3 at the latest. The write cannot be granted before the second edge after the read,
because the move register loads in between, and then waits at most two more edges. The worst legal key
pattern reaches exactly 3 + 4 = 7.

=========== =========================================================================
Edge        Event under the worst legal pattern (keys sampled at *A* - 1, *A*, *A* + 3, *A* + 4)
=========== =========================================================================
*A*         Read request loaded
*A* + 1     Banks taken by the lookup of the key sampled at *A* - 1
*A* + 2     Banks taken by the lookup of the key sampled at *A*
*A* + 3     Read granted
*A* + 4     Move register loads the source word, write request loaded
*A* + 5     Banks taken by the lookup of the key sampled at *A* + 3
*A* + 6     Banks taken by the lookup of the key sampled at *A* + 4
*A* + 7     Write granted
=========== =========================================================================

The engine RTL and the Murphi cycle model agree on this count. The model explores every key pattern
that the two-in-three rule allows at its size, and the bench run ``move_overrun`` shows no overrun under six
legal patterns and an overrun when the rule is broken. The search in ``make model`` simulates the RTL with
Verilator and times each step of a three-move insert under each of the 274 legal patterns of ``key_valid``
from edge *A* - 1 to *A* + 7, which hold every key that can take the banks from *A* + 1 to *A* + 9 (822
runs, under 15 s on this machine, most of it the Verilator build). No step took more than 7 edges, and when
three keys in three cycles are allowed the search fails with 168 steps of up to 12 edges. With no lookup in
the way a step takes 3 edges.

The sequencer times every step. A step whose write is not granted by edge *A* + 7 still completes, sets the
sticky STATUS.move_overrun flag and counts in MOVE_OVERRUNS. Under a legal lookup pattern no step reaches
the limit, so an overrun points to a fault in the slot schedule or a broken key-port rule. This temporal
check is the one taken from the thesis "Mitigation of radiation-induced soft errors using temporal embedded
signature monitoring", chapter V.

Stash
~~~~~

A search that fails at level 3 puts the entry in the stash and answers ``stashed``, and with the stash full
it answers ``full`` and changes nothing. Stash entries are flip-flops in age order and are compared in stage
3 of every lookup. The stash holds ``STASH_DEPTH`` entries, set in ``rtl/nadir_pkg.sv`` (see `Size`_).

After every delete, whatever its answer, the engine starts a retry round at the edge at which the delete's
status leaves the pins, and retries each entry then in the stash once, oldest first. A retry is an insert
without the exists check, so it never changes a key's action pointer. It copies the entry into the table and
frees the stash slot only after the bank write has taken effect. An entry that finds no place stays, and the
next one is tried.

A command preempts a retry that has not yet committed. The status of the delete leaves the pins at the same
edge at which ``cmd_ready`` can first rise, so a command transferred then drops the round before any retry
starts, and a manager that keeps commands back to back never sees a retry. Later in the round ``cmd_ready``
can still rise while a retry reads its buckets, searches, or lets its last search answers return. A retry
commits, that is, starts its first write or move, only at an edge where ``cmd_ready`` is low, so no command
can pass the pins at that edge. From then on ``cmd_ready`` stays low until the retry has finished. After a
preemption the new command's first read waits until every answer of the abandoned retry has returned, and
those answers are dropped.

Clear
~~~~~

After every core reset and every MBIST run the engine writes zeros to all 256 rows of the eight banks, one
row a cycle, and empties the stash. After a core reset the 256 writes are granted at edges 4 to 259 after
the reset pin rises, and edge 261 is the first at which ``cmd_valid`` is accepted. During the clear lookups
miss and ``cmd_ready`` stays low.

Registers, ring and MBIST
-------------------------

The ring node is the only logic on ``ring_clk``. It forwards each 16-bit ring word with a fixed delay,
takes its node number from an enumeration frame after a ring reset, and passes the register accesses
addressed to it to the core domain through one four-phase request and acknowledge handshake. The address,
write flag and data are held stable while the request is high, and the read data while the acknowledge is
high. Request, acknowledge and the core reset flag each cross through a two-flop synchronizer. The
registers and counters live in the core domain, and every access is read or written whole there in one
cycle.

The node sends its three response words on ``ring_out`` itself. Under the one-access rule no word arrives
while it does, and one that does arrive is dropped. A gap inside a frame drops the rest of that frame, so
a write that is cut off never reaches the registers. The interface document gives the response times under
"Register ring".

The counter events come from across the block, so ``csr_file`` registers them on entry and every counter
lags its event by one cycle.

The MBIST controller is started and read over the ring. A start is a request. The controller raises a hold
that keeps ``cmd_ready`` low and abandons a retry that has not committed. It waits 6 cycles before it
trusts the engine's quiet signal, because a command taken in the cycle that the hold rises is still in the
command pin registers for two cycles. Once the engine is quiet it blocks new lookups from the banks and
answers them with a miss and ``result_error``, and it switches the BIST selects of the nine SRAM wrappers
4 cycles later, when the older lookups have read the banks. Waiting for an empty lookup pipeline instead
would never end under traffic.

March C- then runs with solid and checkerboard backgrounds on all nine macros at the core clock, 2
backgrounds x 10 operations x 256 addresses = 5,120 cycles. Each wrapper compares its own read data, and
the controller keeps a fail bit and the first failing address for each macro. The selects stay switched for
3 more cycles until the last fail bit is registered. Lookups stay blocked until the engine's clear has
started, because the banks hold March data that would read as valid entries. The 6-cycle wait, the 4-cycle
block, the March, the 3 cycles of drain and the 256-cycle clear add up to 5,389 cycles. The run time at
the ports, given in the interface document under "Memory BIST", is a few cycles longer because of the
register stages in the handshakes between the controller, the engine and the command port.

Units
-----

Every unit is one module in one file under ``rtl/``.

====================== ===============================================================================
Module                 Function
====================== ===============================================================================
``nadir_emt``          Top level, instances and pin wiring
``nadir_pkg``          Parameters, hash matrices, codes and register addresses
``key_hash``           One H3 hash
``lookup_front``       Stages 0 to 2, port-open chain, bank slot grant, row key registers, move register
``bank_slice``         Stage 3 for one bank (eight instances)
``result_merge``       Stages 4 and 5, engine response register
``stash``              Stash entries, compare, append, remove and modify
``cmd_port``           Command and status pin registers, ``cmd_ready``
``insert_engine``      Command sequencing, search control, stash retry, clear
``search_queue``       Breadth-first queue rows over the register file
``move_sequencer``     Move steps, fixed cycle count, overrun flag
``ring_node``          Ring pins, forwarding, enumeration, frame decode, response
``ring_crossing``      Four-phase handshake between the clock domains
``csr_file``           Registers and counters
``mbist_ctrl``         March C-, selects, results, quiesce and block handshake
``sram_bank``          Wrapper of ``fakeram_256x128`` with BIST multiplexer and compare
``sram_queue``         Wrapper of ``fakeregfile_128x64`` with BIST multiplexer and compare
``clock_gate``         Wrapper of ``ICGx1_ASAP7_75t_L``, test enable on ``scan_en``
``sync_cell``          Two-flop synchronizer
``reset_sync``         Two-flop reset synchronizer
====================== ===============================================================================

The simulation models of both macros under ``sim/`` are the project's own, because the kit's bank model ORs
writes into the array and its register-file model has the wrong ports.

Size
----

The stash depth is the one sizing parameter, and 4 to 12 entries are accepted. The first synthesis was run
at three depths.

========== =================================
Depth      Logic cells (buffers and ties aside)
========== =================================
4          18,162
8          20,743
12         23,750
========== =================================

One stash entry costs about 700 cells, not the 280 that were first assumed, and the rest of the logic is
much smaller than first assumed. ``STASH_DEPTH`` is 12, the largest accepted depth, and the planned size is
about 26,000 cells, from the 23,750 logic cells that the first synthesis gave at depth 12. The cell ceiling
is twice the planned size. No logic was added or removed to reach a size.

Clocks and resets
-----------------

========== ==================== ============== ===============================================
Clock      Port                 Period         Domain
========== ==================== ============== ===============================================
core_clk   ``core_clk``         1.111 ns       Lookup, engine, stash, registers, MBIST, macros
ring_clk   ``ring_clk``         8 ns           Ring node and the ring side of the crossing
scan_clk   both clock ports     10 ns          Every flip-flop, shift mode only
========== ==================== ============== ===============================================

``ring_clk`` is asynchronous to ``core_clk``. In shift mode the pipe's clock controller drives one shift
clock into both clock ports, so the shift constraints create a single clock with both ports as sources.

Each domain has its own active-low reset pin (``core_rst_n``, ``ring_rst_n``), asynchronous at the pin.
Each pin is synchronized into its domain by two flip-flops and then used as a synchronous reset, because no
ASAP7 scan flip-flop has an asynchronous reset. The synchronized reset is ORed into the enable of every
clock gate, so that registers behind a gate are reset too. Behind the synchronizer a three-flop chain keeps
the domain's ports closed until the fifth edge after the pin rises.

There is one exception. The crossing's answer hold registers (read data and status, 34 flip-flops) have no
reset, and their clock gate leaves the core reset out. After a core reset the ring side can still see the
acknowledge for two ring cycles, and it must then read the answer of the access that really completed, not
a cleared word. These registers are data qualified by the synchronized acknowledge.

Every reset must last at least 16 ``ring_clk`` periods (128 ns, 115 ``core_clk`` periods). The longest
sequence a reset has to clear is a ring reset that arrives during a register access.

============================================================= ========= =========
Step                                                          Clock     Time
============================================================= ========= =========
Reset pin through the two-flop synchronizer                   ring      16 ns
One edge with the reset high clears every ring register       ring      8 ns
Core side sees the request fall and drops the acknowledge     core      4 ns
Acknowledge synchronizer empties                              ring      16 ns
Total                                                                   44 ns
============================================================= ========= =========

A core reset alone needs less (two core synchronizer edges, the reset flag, and about 24 ns for the flag
to reach the ring side), and the six-stage lookup pipeline is cleared by the first edge with the reset
high. The minimum of 128 ns is about three times the longest sequence, which leaves room for a slow ring
clock. The minimum counts only while both clocks run, so a clock that starts late lengthens the reset.

Modes
-----

The block has three sign-off modes, each with its own constraints under ``constraints/``.

========= ============================================ =================================================
Mode      Clocks                                       Settings
========= ============================================ =================================================
func      ``core_clk`` 1.111 ns, ``ring_clk`` 8 ns     ``scan_en`` at 0, BIST idle
shift     ``scan_clk`` 10 ns on both clock ports       ``scan_en`` at 1, scan ports budgeted 3 ns in and
                                                       out
mbist     ``core_clk`` 1.111 ns, ``ring_clk`` 8 ns     ``scan_en`` at 0, the BIST select of every macro
                                                       wrapper at 1 by case analysis
========= ============================================ =================================================

Setup uncertainty is 35 ps and hold uncertainty 10 ps in every mode, with 5% OCV derates on cells and nets
and 10% on the macros, whose Liberty views are typical only.

Full scan uses 16 chains, with ``scan_in`` and ``scan_out`` on the south side east of the command pins.
At depth 12 the 4,007 flip-flops form chains of 250 or 251. Every clock gate has its test enable on
``scan_en``. Three chains pass from the ring tree to the core tree, and each gets a lockup latch there. A
chain takes a synchronizer's stages in order and never ends on a first stage, so that the crossing check
still recognises every synchronizer.

In shift mode one clock drives both trees, so every ring-to-core path becomes a same-clock hold path. The
ring tree is therefore built to the insertion delay of the core tree, and hold is repaired with the shift
constraints as well as the functional ones.

Floorplan
---------

Outline
~~~~~~~

The core is sized so that standard cells and macros fill 53% of the core area outside the keep-out, with
an aspect ratio of at most 1.25:1. The floorplan script derives the outline from the synthesized netlist at
depth 12. Standard cells are planned at 15% above the scan netlist, which covers about 8% of repair buffers
and upsizing, 4% of hold buffers at the macro inputs, 2% of clock tree and 1% of taps and lockup latches.

===================================================== ====================
Item                                                  Area
===================================================== ====================
Synthesized standard cells                            3,598.5 um\ :sup:`2`
After the swap to scan flip-flops                     3,890.6 um\ :sup:`2`
Planned standard cells, 15% above                     4,474.2 um\ :sup:`2`
8 banks, 16.72 x 84.0 um, and the queue, 8.36 x 33.6  11,516.7 um\ :sup:`2`
Core outside the keep-out at 53%                      30,171.5 um\ :sup:`2`
Keep-out inside the core, 22.92 x 22.92 um            525.3 um\ :sup:`2`
Core needed                                           30,696.8 um\ :sup:`2`
===================================================== ====================

The core is made as tall as two bank rows and a middle band of 28 um, but no taller than 1.25 times its
width. That cap, 195.9 um, is lower than 2 x 84 + 28 = 196 um, so the height is the cap rounded down to the
2.16 um grid (four row pairs), 194.400 um. The width follows from the area, rounded up to the 0.432 um grid,
and is 158.112 um. The die adds a margin of 1.08 um on each side.

============================================== =========================
Figure                                         Depth 12
============================================== =========================
Die                                            160.272 x 196.560 um
Core                                           158.112 x 194.400 um
Aspect ratio                                   1.230
Planned utilization outside the keep-out       52.9%
Middle band                                    26.16 um
============================================== =========================

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 5155ed4 with ``STASH_DEPTH`` at 12, and the outline above is fixed from then
on: die 160.272 x 196.560 um, core 158.112 x 194.400 um. The first whole sign-off run on the routed layout
asked for no RTL change, because every miss it found is physical (slew, port buffers, shift-mode hold and one
clock pin slew). A later RTL change needs a reason from a report, a review or a failing test, written in its
commit.

Placement
~~~~~~~~~

Table 0 sits along the north edge and table 1 along the south edge, flush with the west edge of the core.
Each table is two facing pairs of banks with a channel of 14.04 um between the banks of a pair, which holds
their two bank slices. A pair is 16.72 + 14.04 + 16.72 = 47.48 um wide, and the tables end at x = 97.12 um
with 1.08 um between the pairs. The macros are never rotated by 90 degrees, because their pins are on M4
along one long edge.

=========== ============= =============
Row         Left bank     Right bank
=========== ============= =============
North       R180          MX
South       MY            R0
=========== ============= =============

The left bank of a pair is mirrored about the vertical axis so that its pins face the right bank across
the channel. The north row is mirrored about the horizontal axis too, which brings the address and clock
pins of its banks down to the middle band, where the hash and the row keys are. The queue macro stands back
to back with bank 7 on the south edge, mirrored (MY) so that its pins face east toward the engine.

The middle band carries the lookup path from the key pins on the west edge to the result pins on the east
edge. The engine and the stash sit east of the tables, the engine toward the south command pins. The ring
node and the registers sit on the north edge, west of the keep-out. The 24 x 24 um keep-out at the
northeast corner holds the pipe's process and thermal monitor and is a hard placement and routing blockage
on every layer, the power mesh included.

========================================================== ===============================================
Ports                                                      Side
========================================================== ===============================================
``key_*``, ``core_clk``, ``core_rst_n``                    West, within the middle band, clock and reset
                                                           in the middle of the key bus
``result_*``                                               East, within the middle band
``cmd_*``, ``status_*``                                    South, east of the queue macro
``scan_*``                                                 South, east of the command pins
``ring_*``, ``ring_clk``, ``ring_rst_n``                   North, between the tables and the keep-out
========================================================== ===============================================

Macro clock
~~~~~~~~~~~

The macro hold time is 50 ps at every corner (typical-only Liberty, an estimate). The clock pins of the
banks are balanced to arrive at least 45 ps ahead of the registers that drive them at the fast corner
after OCV, which is about 85 ps at the slow corner. Without that lead each of the roughly 1,100 bank
inputs would need several hold buffers. The register-to-bank paths have about 900 ps of setup slack to pay
for it.

The queue's clock pins must lead their launching registers by at least 20 ps at the fast corner, and the
flow aims at 30 ps. The queue's write-data inputs end the worst setup paths of the block (from
``eng_rsp_stash_hit`` at +33.7 ps at the slow corner in run signoff_r3), so every picosecond of lead is
taken from them. Its 144 inputs have no hold buffer: in run signoff_r3, with leads of 42.6 ps (write
clock) and 52.0 ps (read clock), their worst hold slack at the fast corner was +52.7 ps, on ``raddr_in``.
Hold at these pins falls about one for one with the lead, so a 20 ps lead still leaves about 20 ps of
hold slack without buffers.

Spare cells
~~~~~~~~~~~

The 1 GHz grade is placed 64 times, so a late fix to it should need only metal. It carries spare gates
(``grade1g/spares.tcl``), which the placement stage puts down after the timing-driven global placement and
after the scan chains are stitched, so that no spare joins a chain. Release 1.x has none.

A group of 13 cells stands at each point of a 20 um square grid over the core, half a pitch in from the
core's edge. A point on a macro or the keep-out, or within 2 um of one, holds no group. Legalization puts a
group's cells in the rows around its point.

======================== ====== ===================================================================
Cell (LVT)               Count  Use in a metal fix
======================== ====== ===================================================================
``INVx2``                2      Inversion, and a polarity fix on an existing net
``BUFx4``                1      Repeater on a long new net, or a slew fix
``NAND2x1``, ``NOR2x1``  2 + 2  Gating, with the inverters any two-input function
``AOI22x1``, ``OAI22x1`` 1 + 1  A two-way select or an AND-OR term in one gate
``XOR2x1``               1      Parity and compare bits, the block's commonest wide function
``HB1xp67``              2      Hold delay, the cell the ECO round adds for hold
``TIELOx1``              1      Ties every input of the group low
======================== ====== ===================================================================

On the depth-12 outline 42 points are free, which gives 504 spare gates and 42 tie cells, 48.4 um\ :sup:`2`
or 1.2% of the standard-cell area. At a 20 um pitch any cell of the core lies within about 14 um of a
group, a few gate delays of wire at the slow corner. The groups are evenly spread, so some stand in the
channels and along the east edge, where little logic is today but a fix may land.

Each group's inputs are tied low by its own tie cell and its outputs are left open, so no spare switches
and none loads a functional net. The gates, the tie cells and the tie nets are dont_touch, so that repair
and the tie fanout repair leave them as placed. The mix has no flip-flop: a spare register needs its clock
pin on a leaf of the tree, which moves that leaf's skew, and a register with its clock tied would stand
unclocked in every mode. Spares are LVT, since a change of Vt is not a metal fix. They count in the cell
and Vt figures.

Release 1.3 (ECO 2) uses one ``INVx2`` and one ``NOR2x1`` of groups 0, 4, 8 and 12 for each of two banks,
16 cells in all, which leaves these spares for later fixes:

============ ========= ======= =======
Cell         Placed    Used    Left
============ ========= ======= =======
``INVx2``    84        8       76
``BUFx4``    42        0       42
``NAND2x1``  84        0       84
``NOR2x1``   84        8       76
``AOI22x1``  42        0       42
``OAI22x1``  42        0       42
``XOR2x1``   42        0       42
``HB1xp67``  84        0       84
``TIELOx1``  42        0       42
============ ========= ======= =======

The four groups stand on the column at x = 71 um, below and above the free registers, and have no inverter
or NOR2 left. The nearest full groups to that area are 5, 9 and 19.

Power grid and supply
---------------------

Signals use M1 to M7, and M8 and M9 carry only power.

======== ============================================== ===============================
Layer    Straps                                         Pitch
======== ============================================== ===============================
M1, M2   Rails on the standard-cell rows                0.54 um
M5       0.12 um, crossing the macros' M4 supply pins   5.4 um, 1.35 um over the queue
M6       0.288 um                                       5.4 um
M7       0.544 um, sparse because M7 carries signals    21.6 um, 4.32 um over the queue
M8, M9   1.6 um mesh under the bumps                    8.333 um for each net
======== ============================================== ===============================

Bumps are on a 50 um pitch, VDD and VSS alternating as a checkerboard, anchored on a VDD bump over the
centre of the keep-out at (148.272, 184.560) um. That bump feeds the monitor's own supply and is left out
of this grid. Over the depth-12 die the bumps fall at x = 48.272, 98.272 and 148.272 um and y = 34.560,
84.560, 134.560 and 184.560 um. Of these 12 sites, 5 VDD and 6 VSS bumps feed this grid. Sign-off feeds
each bump as source points on the M9 straps under a 16 um pad.

Each net's M8 and M9 straps repeat six times a bump pitch, VDD and VSS interleaved 4.167 um apart, with a
VDD strap 2.083 um east of (M9) and north of (M8) each bump. Every pad, of either net, then covers two straps
of its own net on each layer, and the pattern is the same under every bump. The queue draws about 5 mW on
an eighth of a bank's area, so it has its own grid of denser M5 and M7 straps. Per milliwatt it has 1.2 M5
straps and 0.4 M7 straps of each net, against 1.1 and 0.3 for a bank.

The static drop limit is 3% of the supply on each rail at 1.25 times the peak-workload power. The drop is
linear in current, so the limit at the peak workload itself is 3% / 1.25 = 2.4%, which is 16.8 mV at the
0.7 V typical supply at which sign-off computes the drop. The peak workload is the testbench's sustained run
(lookups at line rate, 90% fill, steady inserts and deletes).

============================================================= ========== ==================
Power at the peak workload                                    Estimate   Run signoff_r3
============================================================= ========== ==================
8 banks, 1.345 pJ a clock edge, every cycle (2.42 mW each)    19.4 mW    22.9 mW
Queue macro, two clocks at 2.42 mW each                       4.8 mW     5.0 mW
Standard cells and clock tree                                 28 mW      9.4 mW
Total                                                         52 mW      37.2 mW
============================================================= ========== ==================

The macro figures come from the Liberty clock-pin energy of the typical-only views and are estimates. A bank
at 2.42 mW agrees with the requirement's 2.5 mW, so that estimate is not added on top. The queue figure is
above the requirement's 1 mW and is kept as a conservative share. The standard-cell estimate was made before
the first synthesis and is conservative at the measured size. At 0.7 V the measured total is about 53 mA,
or about 11 mA for each of the five VDD bumps. The drop is largest at the queue and in the channels between
the banks, far from the VSS bumps of the south row.

Timing budgets
--------------

Every port budget is measured against the mean arrival of the register clock. At the slow corner a core
cycle leaves 1,111 ps less 35 ps of uncertainty, 1,076 ps, to be shared between the outside and the block.

============================== ========== ========== =======
Interface                      Budget     Inside     Side
============================== ========== ========== =======
Key in                         450 ps     626 ps     West
Result out                     500 ps     576 ps     East
Command in                     610 ps     466 ps     South
Status and ``cmd_ready`` out   555 ps     521 ps     South
Ring in and out                4 ns       3,965 ps   North
Scan in and out, shift mode    3 ns       6,965 ps   South
============================== ========== ========== =======

The "inside" column is the time left within the block from the pin to its first register, or from its last
register to the pin. Every data port is registered right at the pin with no logic in front of the register,
so these budgets hold with wide margin. Every switching input is driven by ``BUFx2_ASAP7_75t_L``. Outputs
are loaded with 4 fF on the west, east and north sides and 10 fF on the south side, because the table
manager is across the pipe.

Inside the block the tightest paths are the SRAM read into the slices and the wide logic of a few stages.
A bank read takes the macro's 218 ps clock to output, 240 ps with its 10% derate, so the way compare and
parity have about 700 ps before the slice register (an estimate, from the typical-only macro view). The
other long paths are the H3 hash (about 52 inputs a bit), the nine-way select with its action compare, and
the 32-bit counters.

Throughput
----------

The block must sustain every offered lookup and, at 90% fill with lookups at line rate, one insert per 112
cycles on average. The search statistics below come from ``python3 -m model.search_stats``, which runs the
reference model with the design's own hashes. It fills the table to 90% (1,843 of 2,048 entries), then
inserts and deletes one for one for 20,000 inserts, with a stash retry round after each delete.

=================================================== ==========
Figure (seed 1, 20,000 inserts)                     Value
=================================================== ==========
Inserts that needed a search                        49.2%
Records expanded per insert                         2.49
Records expanded per search                         5.07
Most records expanded by one insert                 42
Moves per insert                                    0.572
Paths of one, two and three moves                   8,240, 1,594, 2
Inserts stashed                                     0
Inserts answered ``full``                           0
=================================================== ==========

At seven cycles an expansion, six cycles for each move at line rate and about twelve cycles for each
command's own reads and writes, an insert with its delete costs 2 x 12 + 7 x 2.49 + 6 x 0.572 = 45 cycles
against the required 112. The testbench's sustained run measures the real figure. On the RTL at depth 12
it gives 44 cycles for each insert with no lookup lost. That run keeps stash retries off, so that
placements stay predictable while commands are back to back. With commands back to back a retry would
never start anyway.

Sign-off figures
----------------

The sustained run prints ``FIGURE insert_cycles N`` and ``FIGURE lookups_lost N``. The first is the elapsed
cycles of the steady part of the run divided by the inserts completed in it, with the command port kept
busy by inserts and deletes back to back, at 90% fill and with lookups in two of every three cycles. The
second is lookups offered minus results returned.

================================== ======================================= ==================================
Figure                             Limit                                   Measured by
================================== ======================================= ==================================
Setup and hold, every mode         No violation at SS 0.63 V 100 C and FF  Sign-off timing
``bench_insert_cycles``            At most 112                             Testbench sustained run
``bench_lookups_lost``             0                                       Testbench sustained run
Static IR drop at peak             At most 2.4% on each rail               Sign-off power grid
Utilization outside the keep-out   53%                                     Floorplan check
Aspect ratio                       At most 1.25:1                          Floorplan check
SLVT cells                         At most 28% of cells                    Project script
Scan                               16 chains, balanced within one flop     Floorplan and scan check
Signal layers                      M1 to M7                                Sign-off routing
Cell count                         About 23,750 logic cells planned        Synthesis report
================================== ======================================= ==================================

The README keeps the measured values against these limits and the state of sign-off.

The 1 GHz grade
---------------

A faster part of the switch family runs the pipe at 1 GHz with the 900 MHz part's chip floorplan. The grade
(release 1.2) is release 1.1's block for that part: the same RTL and function, cycle for cycle at every port,
with the lookup result six cycles after the key, in the same outline, keep-out, pins, pin order and bumps.
Only the core clock changes:

========== ==================== ============== ===============================================
Clock      Port                 Period         Domain
========== ==================== ============== ===============================================
core_clk   ``core_clk``         1.000 ns       Lookup, engine, stash, registers, MBIST, macros
ring_clk   ``ring_clk``         8 ns           As release 1.x
scan_clk   both clock ports     10 ns          As release 1.x
========== ==================== ============== ===============================================

The uncertainties (10 ps hold, 35 ps setup) and the port budgets in ps are release 1.x's, because they are
the neighbours' logic and the wires across the pipe, which a faster clock does not shorten. A core cycle
leaves 1,000 ps less 35 ps of uncertainty, 965 ps, so the time left inside the block at each core-clock
port is 111 ps less than in release 1.x:

============================== ========== ========== =======
Interface                      Budget     Inside     Side
============================== ========== ========== =======
Key in                         450 ps     515 ps     West
Result out                     500 ps     465 ps     East
Command in                     610 ps     355 ps     South
Status and ``cmd_ready`` out   555 ps     410 ps     South
Ring in and out                4 ns       3,965 ps   North
Scan in and out, shift mode    3 ns       6,965 ps   South
============================== ========== ========== =======

Every data port is still registered at the pin, so these budgets hold with margin. Inside the block, release
1.1's layout timed at 1.000 ns missed setup only in the insertion engine's stash write and read paths, the
search queue's write data and the BIST write data into the banks, by up to 79 ps; the lookup pipeline, the
hashes and the ports kept more than 50 ps (run gap_r1). Those paths close with upsizing and SLVT cells, so the
RTL stays as released and no register is retimed.

The grade has its own placement, clock tree and spare cells (see "Spare cells" under "Floorplan"). SLVT cells
are spent by the resizer after placement, after the clock tree and at global route, and by the ECO round's Vt
swap on the paths left within 15 ps of failing; the limit is 28% of cells. The macros' energy per access is
release 1.x's, so their power scales with the clock: 1,000 / 900 times the figures under "Power grid and
supply", 2.69 mW for each bank and 5.4 mW for the queue at the peak workload, and the standard cells'
switching power scales the same way. The static IR-drop limit stays 3% per rail at 1.25 times the grade's
peak power, 2.4% at the peak itself.

ECO 2
-----

Release 1.3 is the 1 GHz grade's layout with one functional change made in metal alone: a way whose word
has odd parity is never free to the engine (design review finding E1-1). The change is in each bank slice,
whose free register takes ``~valid & ~parity_odd`` in place of ``~valid``. In the netlist each bank gets an
inverter on the net that fed the free register and a NOR2 of that inverter and the slice's parity net,
both spare cells near the free registers. Only the D pin of each free register moves to the NOR2,
because the net that fed it also drives other logic of the slice, a leaf of the key-match tree among
it. No cell is added, removed, resized or moved, and the fill stays.
The netlist edit, the spare cells used and the masks that change are given in the run record of ECO 2.

The other two engine findings stay open in release 1.3:

- Keeping an odd way from being expanded (E1-2) needs a parity bit for each way in the engine's response
  register and in each search-queue record, so that the search can skip it.
- Cleaning an odd word by a delete or a re-insert of its key (E1-3) needs the engine to know the word as
  the key's own. A word with a corrupted key no longer compares equal, and no combinational change can
  recognise it. For a cleared valid bit, a match of ``(valid | parity_odd) & key_equal`` would let a
  modify repair the word and a delete free it, but it changes lookup results and answers for that key and
  puts the parity tree on the compare path, so it is left for a later release (design review E2-9).

The interface document states the rule of each release and what the table manager must do after a parity
error.

Release 2.0
-----------

Release 2.0 is release 1.3's function, cycle for cycle at every port, at lower power. It has a new layout
in release 1.3's outline, keep-out, pins, pin order and bumps, closed at 1.000 ns and signed off at 1.000 ns
and 1.111 ns, so that one layout serves both parts. Its RTL is release 1.3's with one patch,
``release2/rtl.patch``, and its layout is built with the release's stage scripts and the grade's settings.

The breakdown of release 1.3's power (run record "Power breakdown of release 1.3") shows where the power
goes on the sustained run. Every macro clock pin toggles in every cycle while the enables are high in 77 to
78% of the cycles on a bank and in 9 to 12% on the queue's ports, and the eight hash trees of the bank
slices compute the other bucket of every word read although only the engine uses it. Release 2.0 removes
these at their cause:

============================================== ======================================== ===============
Change                                         Line of the breakdown it removes         1.000 ns
============================================== ======================================== ===============
A clock gate in front of each macro clock pin  Idle-edge power of the nine macros       9.63 mW
Hash input held at zero on lookups             Logic that feeds ``alt_bucket``          1.60 mW
Slice registers and stage 1 key and hashes     Registers clocked in every cycle, and    0.70 mW and
behind gates                                   their leaf buffers                       part of 0.60 mW
Each macro gate sized up in place of the       The nine macro clock buffers             0.16 mW
macro's clock buffer
Stash compare key held at zero while the       Logic that feeds ``stash_action``        0.97 mW
stash is empty
============================================== ======================================== ===============

The macro figure is an estimate on the kit's views, which charge an idle clock edge as much as an access;
a compiled SRAM charges an idle edge far less. The standard-cell changes are given apart from it. The key
pin registers and the command registers stay on the ungated tree: a gate there would take its enable from
a port and put the gate, with its earlier clock, on the port's path.

Clock gates
~~~~~~~~~~~

Every new gate is the block's clock-gate wrapper, with its test enable on ``scan_en``:

================== ================= ============================== =========================== ================
Gate               Clocks            Enable                         Enable formed in            Registers behind
================== ================= ============================== =========================== ================
``u_ram_gate``     Bank macro        A key in stage 1, an engine    The cycle of the access,    None
(bank wrapper)                       request that reads the bank's  from registers alone
                                     table or writes the bank, or
                                     the BIST select
``u_read_gate``    Queue read port   The macro's read enable        The cycle of the read       None
(queue wrapper)
``u_write_gate``   Queue write port  The macro's write enable       The cycle of the write      None
(queue wrapper)
``u_result_gate``  Hit, free,        Read of the slice's table      Stage 2, from the stage 2   19 in each slice
(bank slice)       action, parity    in stage 2                     table-read register
``u_alt_gate``     Other bucket      Engine read of the slice's     Stage 2, from the stage 2   8 in each slice
(bank slice)                         table in stage 2               table-read and engine-grant
                                                                    registers
``u_stage1_gate``  Stage 1 key and   The key-valid pin register     Stage 0, at the pin         120
(lookup front)     both hashes                                      register
================== ================= ============================== =========================== ================

A gate passes the edge that ends the cycle in which its enable is high, so no access waits for a gate, and
the first access after any run of gated cycles is timed as any other. The bank gate's enable is a superset
of the macro's own enable, which still reaches the macro's ``ce_in``: it leaves out the grant, the clear and
the MBIST block, so that it comes from registers through one AND-OR. An engine request that waits behind a
lookup opens the gate in a cycle that the lookup opens anyway, so the superset costs almost no idle edges.
The gate's latch holds the enable while the clock is high, so an enable that changes late in the cycle
cannot clip a pulse.

A macro with its clock gated gets no edge, so its read data holds the word of its last read, or the
undefined data after its last write. A bank that the superset clocks without an access (a lookup blocked
by the clear or by MBIST) drives undefined data after that edge, as every macro did in release 1.x after a
clocked cycle without enable. Nothing in the block reads a bank's data
except in the cycle after a read, where the stage 2 flags qualify it, and nothing reads the queue's data
except after a read, so no register sees the difference. The bank slice registers, which hold the
results of the last read of their table, are read in stage 3 only under the stage 3 flags of that read, as
in release 1.3.

The other-bucket hash of each slice takes the stored key ANDed with the slice's engine-read flag. A search
needs the other buckets of every engine read, the command's first read of both tables among them (the
level-1 records), so the flag follows every engine read of the slice's table. The register loads only
after such a read, so the AND never changes what the engine sees, and on lookups, which are most reads,
the hash tree sees a constant input.

The stash compares the stage 2 key with all its slots in every cycle, and its match is masked by each
slot's occupancy only after the compare, so its compare trees follow every lookup even when the stash
is empty, as it is through the sustained run. Release 2.0 ANDs the compared key with "count is not
zero" (``slot_compare_key`` in the stash), so that an empty stash sees a constant key. A slot is occupied
only when its index is below the count, so the AND changes no match: with a count of zero every match is
masked, and with any other count the key passes unchanged. The count is a register, so the AND adds one
gate to the compare path and no new timing start. The wire keeps its name through synthesis, which would
otherwise remove the AND as redundant.

Modes and resets
~~~~~~~~~~~~~~~~

In shift mode every gate is open, as every other gate of the block, so every macro is clocked in every
shift cycle with whatever enable the scanned registers give. The macros are not part of the scan test, and
their contents are undefined after shifting, as in release 1.x. In capture each gate follows its enable, so
the captured state is the functional one. In MBIST the bank gate is open whenever the BIST select is set,
and the queue's gates take the March's read and write enables, so every March access gets its edge and
the compare one cycle later sees its data. Queue addresses 128 to 255 of the March get no edge, as they
got no access before.

None of the new gates has the reset in its enable, because nothing behind them is reset: the macros and
the slice and stage 1 registers have no reset. A reset that starts in mid-traffic stops the macro accesses
at the next edge, because the lookup valid, the engine grant and the BIST enable all clear with it, and
the first access after the reset ends gets its edge like any other.

Macro clock lead
~~~~~~~~~~~~~~~~

Each macro clock gate, sized up to ICGx8DC, sits beside its macro's clock pin in place of the macro's
buffer, and the clock tree stage hangs the gate's clock pin on the tree net that leaves the required lead at
the macro pin, trying the nearest early taps in two rounds, and once more after legalization for any gate
whose lead is then under its floor plus 5 ps: 45 ps
at the fast corner for a bank (60 ps aimed at) and 20 ps for the queue (30 ps aimed at), as in release 1.x
(see "Macro clock" under "Floorplan"). The gate's delay, about 20 ps, is taken by hanging it one level
earlier. The queue's two gates are hung separately and each drives one port. The gate's clock pin then
sits near the root of the tree, about 260 ps ahead of the registers that launch its enable at the slow
corner, and the gate needs 40 ps of setup, so an enable path has about 1,000 - 35 - 260 - 40 = 665 ps at
1.000 ns. The macro's own enable, which passes the grant and the BIST select, took up to 720 ps on the
first layout, which is why the bank gate takes the superset above. The queue's port enables come from
the queue's own registers through two gates and fit the budget.

Checking the function against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's testbench is release 1.3's, unchanged. Beside it, ``make r2-cosim`` runs release 1.3 and
release 2.0 side by side in Icarus on one random stimulus and compares every output of the block at every
edge of ``core_clk`` and ``ring_clk``. The stimulus drives keys in up to two cycles of three with rare
bursts of back-to-back keys, and inserts, deletes, modifies and the reserved opcode on the command port.
On the ring it sends enumerates, register reads, MBIST starts and counter clears. In turn it pulses each
reset alone and both together for 128 ns or longer, shifts for 40 cycles and plants stuck-at bits in the
macros. Two runs of 130,000 core cycles of this mixed traffic (seeds 11 and 12) and two that fill the table
without resets or MBIST (seeds 44 and 55) take about 150 s on four threads. A run fails on any mismatch,
on a compile error, when it falls short of its cycle count, or when it misses an event that its kind must
reach. The comparison pauses from the start of each shift to the end of the reset after it, because the
RTL has no scan chains and the releases may differ there until the reset. The check sees only the RTL's
ports, so it says nothing about the macro contents or the layout, counts an unknown value on both sides as
equal, and does not reach a full stash under resets. ``make r2-cosim-case`` shows that it fails on a
mutant whose table 1 other-bucket registers never load.

Release 2.1
-----------

Release 2.1 is release 2.0's function, netlist and placement with a new clock tree, route and ECO round, in
release 2.0's outline, pins, pin order and bumps, and signed off at 1.000 ns and 1.111 ns on one layout. Its
synthesis and placement run again with release 2.0's settings and must give release 2.0's netlist and
placement byte for byte (``make r21-same``), so its function is release 2.0's without a new co-simulation.
Its stage settings are ``release21/settings.mk``. No stage script names an instance or a net of the
netlist: every object that the clock-tree stage or the ECO round changes is found from the clock tree, the
connectivity or the timing.

Register clock tree
~~~~~~~~~~~~~~~~~~~

The tree builder puts the 76 register clock gates on a tree of their own and the 487 ungated registers on another,
and balances the two with chains of root-sized buffers: five ``BUFx16f`` between the ``core_clk`` port and
the ungated tree's root, and short chains in front of some gates. The gated registers are reached through
the root buffer, the gate tree, the gate (about 26 ps at SS) and a subtree of two or three levels, so they
set the insertion delay, and the chains hold the ungated registers to them. Taps on the ungated chain also
give the bank gates their lead. Release 2.1 keeps every delay that the balance and the leads need, and
changes two things in the clock-tree stage:

- Every clock buffer that drives no more than two inputs is sized down to the smallest of ``BUFx4``,
  ``BUFx6f``, ``BUFx8`` and ``BUFx12`` that keeps the mean clock arrival of the sinks below it within 2 ps
  of the tree as built, at SS and FF, with its loads' slew under 50 ps at SS (``CTS_DELAY_SIZING``).
- Sign-off holds every register on a port path within 50 ps of the mean clock arrival of all the
  registers, each taken midway between its early and late arrival. The ungated leaves stood up to 41 ps
  ahead of that mean at SS on release 2.0's tree and routing took them 8 ps further, so each leaf that
  clocks a port register more than 15 ps from the mean at SS is moved by sizing its buffer, with a
  ``BUFx2`` or ``BUFx4`` ahead of it where sizing is not enough (``CTS_PORT_AIM``), in two passes. This
  runs before the macro gates hang, so that their leads count from the moved registers.

ECO round
~~~~~~~~~

The round keeps release 1.0's 10 ps of hold margin. The tree builder gives the root net of every tree a
non-default rule of double spacing, and release 2.0's gated branches have 174 such nets, which end on
clock-gate and clock-buffer pins in the rows. The round keeps every clock wire as the route stage made it,
so its route takes those rules off and holds the clock wires to the default rules, which they meet and
which the sign-off deck checks (``ECO_ROUTE_CLOCK_RULES``).

ECO 3
-----

Release 2.0.1 is release 2.0's layout with one functional change made in metal alone: ``cmd_ready`` is low
at every edge at which the core domain is in reset. In release 2.0 the ready register still loads at edge 2
of a core reset, because the synchronized reset asserts only after that edge, so the pin could be high at
edge 3. A command transferred there was cleared by the reset and never got a status. The pin is now the
ready register ANDed with the inverse of the synchronized reset, and the engine and the port's own logic
still read the register, so everything else at the ports, edges 1 and 2 included, is as in release 2.0.
The RTL change is ``eco/eco3/rtl.patch`` on release 2.0's sources.

The register cannot be loaded low at edge 2 instead. Only the synchronizer's first stage holds the reset at
that edge, and a first stage must feed its second stage and nothing else, or its resolution time is shared
with other logic. ``cmd_ready`` therefore comes from its register through one gate, and its output budget
now also covers the path from the synchronizer's second stage through the reset's buffer tree.

In the netlist the port buffer of ``cmd_ready`` takes NOR2(INV(ready), reset) from an ``INVx2`` and a
``NOR2x1`` of the spare group nearest to it, with the reset from the nearest buffer of the synchronized reset's
tree. The ECO script finds the register, the synchronizer and the reset tree from the port pins and the
connectivity, and names no instance or net of the netlist. No cell is added, removed, resized or moved, and
the fill stays. The run record of ECO 3 gives the cells, nets, masks and timing.

Protocol model
--------------

The move sequence and the stash retry were model-checked in Murphi before their RTL was written. ``make
model`` runs both models with rumur, compiles each verifier with ``-O2 -mcx16``, and fails on a time-out
of 300 s, on a missing rumur, or when a verifier does not report "No error found". It runs outside CI.

``model/murphi/move_messages.m`` models the messages between the engine, the banks with the move register,
the stash and the table manager, through one-slot channels. A message that a state does not expect is an
error. A lookup is an invariant, so it can fall between any two messages. ``model/murphi/move_pipeline.m``
models the engine and the lookup pipeline cycle by cycle, with one rule for each core clock edge, and the
key and command at each edge chosen freely within the key-port rule.

Both models are at the smallest size at which requests collide. There are two tables of 2 buckets by 2
ways, a two-level search, a stash of 2 entries, 10 keys with fixed hashes, 1-bit action pointers, and up to
3 commands from one start state. The start state has keys 1 and 2 in table 0 bucket 0, keys 3 and 4 in
table 1 bucket 0, keys 5 and 6 in table 1 bucket 1, and key 8 in the stash. Keys 7, 9 and 10 are absent.
Key 1 hashes to buckets (0, 1), keys 5 and 6 to (1, 1), and all others to (0, 0).

Both models check these properties:

- No lookup misses a stored key, and all copies of a key carry one action pointer.
- No key is overwritten before it has been copied.
- Table and stash match a reference copy at every status and at the end of every retry.
- Status codes are right.
- No command is accepted while the engine is busy.
- Each move step takes at most 7 edges (pipeline model).
- The engine can always return to idle (rumur liveness), with deadlock detection on.

============================== ============ ============ =========
Model                          States       Rules fired  Time
============================== ============ ============ =========
``move_messages``              312,646      528,863      6 s
``move_pipeline``              1,196,770    2,544,160    52 s
============================== ============ ============ =========

The times are with 4 threads. The runs reach a two-step insert, ``stashed``, ``full``, a retry placed
directly, retries with one and two moves, a modify of a stash entry, and a command that preempts a retry
while it searches or after it has found a place. They do not reach a retry round in which an entry that
fails is followed by one that is placed, because every stashed key shares both buckets at this size.

The models leave out the search queue SRAM with its rows and the expansions in flight (the search is one
step, and its bank reads are replayed as timed accesses answered 3 edges after the grant), the clear after
reset, MBIST, resets, ``retry_enable`` (always 1), the counters, the overrun flag (only the bound is
asserted), parity, the ring, lookup stages 3 to 5 (every key is checked at each lookup's bank-read edge),
and a table manager that holds ``cmd_valid`` (only transfers are modelled).

The models fixed these decisions, which the RTL follows:

- The move step count is 7, as derived under `Moves`_.
- A retry round starts after every delete, and a retry never changes a key's action pointer.
- A retry commits only at an edge where ``cmd_ready`` was low and the command pin register is empty. A
  command taken one edge earlier still preempts it.
- The answer of a read that is open when a retry is preempted is dropped.
- A command's status leaves the pins no later than the edge at which ``cmd_ready`` is offered again.
- The earliest safe edge to free a retried entry's stash slot is the edge of its bank write, because the
  stage-3 stash compare sees the stash as it is just after the edge at which the banks are read. The RTL
  frees it one edge later.

Each broken variant below was checked to fail, and the testbench run named beside it replays the case at
full size.

=== ========================================== ======================================== ====================
No  Broken variant and what failed             Replay                                   Testbench run
=== ========================================== ======================================== ====================
1   Stash slot freed when the retry's final    Delete that lets a stash entry move in,  ``stash_full_retry``
    write is requested, so a lookup misses a   lookups of it in every allowed cycle
    stored key
2   Retry leaves its stash slot, so the entry  Stash count and contents after the       ``stash_full_retry``
    is duplicated                              retry, then delete and look up
3   New entry written before the moves, so a   Inserts with one, two and three moves,   ``insert_paths``
    source is overwritten before its copy      every moved key looked up in every
                                               allowed cycle
4   Write granted at the edge the move         Moves under lookups in each phase of     ``insert_paths``,
    register loads, so a stale word is         the key pattern                          ``move_overrun``
    written
5   Modify of the retried entry taken without  A command offered at each cycle of a     ``stash_full_retry``
    abandoning the retry, so two copies carry  retry that places an entry               (in part)
    different actions
6   Failed retry entry retried again instead   Stash of entries that cannot be placed,  ``stash_full_retry``
    of the next, so the engine never goes      then a delete that places the oldest
    idle
7   Retry starts its write without checking    Command held from the delete's status,   ``stash_full_retry``
    the port, so a command is accepted while   then offered at each later cycle
    busy
8   Step count 6 instead of 7, so a legal      Three-move insert under six legal        ``move_overrun``
    pattern overruns                           patterns, no overrun
9   Message model without the take-back of     As 7                                     ``stash_full_retry``
    ``cmd_ready`` before a retry's moves
=== ========================================== ======================================== ====================

Case 5 is replayed only in part. The testbench preempts a retry that places an entry at every cycle up to
its moves, but with a command on another key, so a modify of the retried entry itself is covered by the
models alone.
