Power breakdown of release 1.3
==============================

Release 1.3 draws 41.0 mW at 1.000 ns and 37.0 mW at 1.111 ns on the bench's sustained run at TT (sign-off
runs of ``signoff_r9``, ``nadir_emt_eco2`` and ``nadir_emt_eco2_900``, one layout). This record splits that
figure by group, unit and register before any change for release 2.0, so that each change can name the
line that it removes. It was made by ``make power-breakdown-1.3``.

Method
------

``flow/power_groups.tcl`` reads the layout that sign-off judged (``layout/final.odb`` of the run) and gives
every cell a group and a unit. The clock network is every buffer, inverter and clock gate reached from
``core_clk`` and ``ring_clk``. Registers, gates and macros take the unit of their RTL instance path, or of the
module whose output names them at the top (``flow/power_breakdown.py units`` reads those from the RTL).
Logic and repair buffers have flat names, so each cell takes the unit, and the register group, that most of
its loads belong to, found by walking forward to the registers, gates and macros that it feeds. The 197
cells that reach no register and no register drives are counted under ``ports``. ``flow/power_breakdown.py
table`` then joins the groups with sign-off's own per-cell power (``power/instances.tsv``) and its
activity file. The group sums equal sign-off's figures to the last digit at both clocks, which shows that
no cell was lost or counted twice.

The macro clock figures use the macro views' clock-pin energy (1.345 pJ an edge, both edges, every macro
clock pin) and the toggle and duty figures of the activity file. A macro's enabled fraction is the duty of
its enable: ``ce_in`` for a bank, ``ren_in`` and ``wen_in`` for the queue's read and write clocks.

Groups
------

============== ============ ============= ===================================
Group          1.000 ns mW  1.111 ns mW   Sign-off figure at 1.000 / 1.111 ns
============== ============ ============= ===================================
Nine macros    30.804       27.847        macro 30.804 / 27.847
Clock network  1.776        1.599         clock 1.776 / 1.599
Registers      2.597        2.336         sequential 2.597 / 2.336
Logic          5.839        5.256         combinational 5.839 / 5.256
Standard cells 10.211       9.191
Leakage        0.044        0.044         (standard cells, in the lines above)
Total          41.015       37.038        power 41.015 / 37.038
============== ============ ============= ===================================

Release 2.0's targets are 34.8 mW and 31.4 mW in all, and at most 9.190 mW and 8.272 mW of standard cells.

Macros
------

Every macro clock pin is clocked in every cycle, while the enables are high in 77 to 78% of the cycles on a
bank and 9 to 12% on the queue's ports. At 1.000 ns:

============================= ======= ============= ======== =============
Macro clock pin               Clocked Enabled       Clock mW Idle edge mW
============================= ======= ============= ======== =============
``g_bank[0..7]/clk``, each    1.000   0.771 - 0.783 2.690    0.585 - 0.615
Queue ``rclk``                1.000   0.118         2.690    2.373
Queue ``wclk``                1.000   0.091         2.690    2.446
All nine macros                                              9.63
============================= ======= ============= ======== =============

At 1.111 ns the same lines read 0.530 to 0.550 mW a bank, 2.150 mW and 2.213 mW on the queue. The idle-edge
power is the view's energy on edges with the enable low. A compiled SRAM charges an idle edge far less than
an access, so this figure, and any saving from gating a macro clock, is an estimate on the view that the kit
provides. Each bank's switching power (0.27 to 0.38 mW) is its read-data nets. The bank model drives
unknown read data after a cycle without enable, which the activity simulation (``--x-assign unique``)
turns into random values, so the read-data nets and the logic behind them also toggle in idle cycles.

Units
-----

At 1.000 ns, in mW:

============== ===== =========== =========== =========== ===========
Unit           Clock Registers   Logic       Macros      Total
============== ===== =========== =========== =========== ===========
Search queue   0.017 0.047       0.048       5.519       5.631
Each bank      0     0.057-0.069 0.315-0.566 3.097-3.201 3.469-3.820
Lookup front   0.330 1.454       1.360       0           3.144
Clock root     1.245 0           0           0           1.245
Stash          0.011 0.048       0.992       0           1.051
Result merge   0.051 0.128       0.123       0           0.301
Insert engine  0.047 0.129       0.106       0           0.282
Command port   0     0.156       0.014       0           0.170
CSR file       0.072 0.071       0.007       0           0.150
Others         0.005 0.084       0.034       0           0.123
============== ===== =========== =========== =========== ===========

Registers and logic
-------------------

Of the 4,010 registers, 880 are on the root tree and clocked in every cycle. They draw 1.578 mW of the
2.597 mW, and the 53 leaf buffers that drive them 0.596 mW. The largest groups (1.000 ns):

======================================= ===== ===== =========================================
Registers clocked in every cycle        Count mW    Q toggles a cycle
======================================= ===== ===== =========================================
``u_lookup_front.key_pin``              104   0.303 0.50 (the key pins change in every cycle)
``g_bank[].u_slice.action``             128   0.291 0.49
``u_lookup_front.stage1_key``           104   0.236 0.50
``command_entry``                       120   0.145 0.02
``g_bank[].u_slice.alt_bucket``         64    0.133 0.50
``stage1_hash0`` and ``stage1_hash1``   16    0.036 0.50
======================================= ===== ===== =========================================

Logic by the register group that it feeds (1.000 ns):

=================================== ===== =====
Loads                               Cells mW
=================================== ===== =====
``g_bank[].u_slice.alt_bucket``     2,686 1.601
``stash_action`` (stash compare)    2,323 0.967
``g_bank[].u_slice.hit``            1,736 0.907
``u_lookup_front.move_word``        1,856 0.478
``g_bank[].u_slice.free``           579   0.310
``u_lookup_front.row_key0_q``       281   0.243
``u_lookup_front.stage1_hash0``     339   0.233
=================================== ===== =====

The eight hash trees that turn a stored key into its other bucket draw the most. Each bank computes one
on every read, while only the engine uses it: lookups, which are two reads in three cycles, compute it
for nothing.

The ten largest standard cells are clock buffers of 15 to 32 uW each: ``macro_clkbuf_8`` (the queue's,
32.3 uW), the two roots of the row-key gates (18.2 and 17.9 uW), ``clkclone_8``, three of the 25 delay
buffers of the root (16.4 to 16.8 uW) and three bank macro buffers (16.2 to 16.4 uW). No single cell
stands out. The nine macro buffers draw 0.162 mW and the delay buffers 0.278 mW.

What release 2.0 takes from this
--------------------------------

Each change of release 2.0 names the line above that it removes:

- the idle-edge power of the eight banks and of both queue ports (9.63 mW at 1.000 ns, on the view), by
  a clock gate in front of each macro clock pin, open in the cycles that can hold an access;
- the logic that feeds ``alt_bucket`` (1.601 mW), by holding the hash trees' input at zero on lookups;
- the slice registers and the stage 1 key and hashes on the root tree (0.696 mW, and their share of the
  0.596 mW of leaf buffers), by gates on the read and key flags that already exist;
- the nine macro clock buffers (0.162 mW), whose place each macro's gate takes.

The key pins and command registers (0.448 mW) stay on the root tree. They are port registers, and a gate
on them would take its enable from a port, putting the gate on a port path with the gate's earlier clock.
The stash compare (0.967 mW) and the move-word multiplexer (0.478 mW) were left as they are.

Not checked
-----------

The breakdown rests on the macro views' flat clock-pin energy and on the activity simulation's handling of
unknown read data; neither was compared with a memory compiler's data. Leakage is at TT, sign-off's power
corner. The unit of a logic cell is a majority of its loads, so logic shared by two units is counted once,
under the one with more loads.
