Release 2.0 layout
==================

Release 2.0 is release 1.3's function with the clock gates of the specification's "Release 2.0" section
(``release2/rtl.patch``), laid out anew at 1.000 ns in release 1.3's outline, pins and bumps with the
release's stage scripts and the grade's settings (``make r2``, in ``build/release2/root``). This record
gives the runs that decided the layout, the power before and after, and the sign-off at both clocks.

Synthesis and placement
-----------------------

The patched RTL synthesizes to 24,620 logic cells at 1,000 ps, 934 more than release 1.3's 23,686: the 832
AND gates that hold the other-bucket hash input at zero on lookups, 27 clock gates and their enables.
Placement (``r2_place``) met setup with +105.7 ps at SS on ideal clocks (the grade: +125.6 ps).

Clock tree
----------

The tree was built five times before routing (``r2_cts1`` to ``r2_cts5``); each build changed one thing.

``r2_cts1`` hung each macro's gate, with the macro buffer after it, on a tap by the release's rule: the
latest tap whose arrival leaves the lead, moved earlier while a lead is short. Every gated macro ended on
the one earliest tap (51.8 ps at FF), whose net then carried ten far gates, and the leads fell short::

    CTS: g_bank\[2\].u_bank.u_ram leads its registers by 13.0 ps at fast, 31.1 ps at slow
    CTS: u_insert_engine.u_search_queue.u_sram_queue.u_ram leads its registers by -9.2 ps at fast, 2.0 ps at slow

Gate and buffer took about 38 ps at FF, and the wire from the root to the far banks 40 to 53 ps. The gate
enables also missed setup by up to 37.8 ps at SS, because the gate's clock pin sits near the root, about
260 ps ahead of the registers that launch the enable, and the macro enable passes the grant, the clear and
the BIST select::

    g_bank[4].u_bank.u_ram_gate.u_icg/ENA (ICGx1_ASAP7_75t_L) 1048.30 1086.10  -37.80 (VIOLATED)

``r2_cts2`` chose each gate's tap by trial among the taps early enough to give the lead, measuring the
lead of each. The leads rose to 47 to 70 ps for the banks and 32.3 ps for the queue, but the gate enables
still failed. ``r2_cts3`` took the bank gates' enable from registers alone (a superset of the bank enable,
specification "Clock gates"), after which setup met with +21.4 ps, but a new placement left bank 2 at
40.6 ps. A trial on the third tree showed that a feeder buffer from the tap only adds its own delay, and
that one ICGx8DC driving the macro pin gains 8 to 11 ps over an ICGx1 and a BUFx8 (bank 2: 42.3 to
53.0 ps). ``r2_cts4`` used that, and ``r2_cts5`` ran the trial in two rounds, since a hang loads its tap
and moves the registers: banks 56.4 to 76.9 ps and the queue 44.5 ps at FF, setup +14.3 ps at SS, hold
+8.5 ps at FF, 2,075 hold cells (the grade: 2,139).

Global route
------------

The first global route (``r2_grt1``) met setup after its setup repair (+1.2 ps) and then lost it in the
hold repair, which may break setup in the release's flow::

    Route at global route: slow setup WNS -74.5 ps TNS -2259.0 ps, hold WNS 14.8 ps TNS 0.0 ps
    Error: route.tcl, 103 setup WNS -74.5 ps at global route is below -25.0 ps, detailed routing is not started

One 81 ps delay cell, placed on the output of ``stash_read_slot[1]`` for the hold of a scan input that it
feeds, sat on the select of the engine's key multiplexer, ahead of 104 failing endpoints. Release 2.0 sets
``ROUTE_HOLD_KEEPS_SETUP`` (``release2/settings.mk``), so that this repair may not break setup; the ECO
round mends the hold left short. The second global route (``r2_grt2``) read -13.3 ps at SS (the grade:
-21.9 ps) with 258 hold cells and went on.

Routing, finishing and the ECO round
------------------------------------

Detailed routing took 3,077 s at 8 threads and ended with 0 violations (``r2_route``). The finished layout
read -9.7 ps of setup at SS in the functional mode (TNS -37.2 ps) and -0.4 ps of hold at FF, on three scan
inputs under the ECO round's 5 ps margin (``eng_req_key[92]``, ``eng_req_key[89]``,
``u_stash.entry_key[420]``). The ECO round put an HB1xp67 in front of each, and its reroute of the 134
touched nets then stopped in the router's third pass::

    [ERROR DRT-1231] Pin u_stash.entry_key\[920\]$_DFF_P_/SI does not have access point
    Error: eco_reroute.tcl, 289 DRT-1231

The pin is on a net that the round does not touch, driven by a hold cell of the route stage 11 um from
the nearest new cell. The same stop came with every untouched net held as special wires, the method of
ECO 1 and ECO 2 (``r2_eco2``, 1,051 and 480 markers after the first two passes against 311 and 32 in
ECO 2's route), so that route was not kept. A slower launching register was not an option: the three
registers keep 274 to 758 ps of setup, but the flow reads LVT and SLVT cells alone, and adding RVT would
change what the resizer of every level may pick. Release 2.0 sets ``ECO_ROUTE_RETRIES``: after DRT-1231
the round unroutes the signal nets of the named pin's cell and routes again.

That run (``r2_eco3``) met the same stop in the third pass, unrouted the four signal nets of
``u_stash.entry_key[920]`` and routed again, but its twenty passes ended at 473 markers after 3,709 s,
460 of them metal spacing between clock nets and the rails on M1 and M2 at clock-gate and clock-buffer
pins::

    violation type: Metal Spacing
        srcs: net:clknet_0_g_bank\[5\].u_slice.alt_clk net:VSS
        bbox = (73.7820, 10.2330) - (73.8180, 10.2510) on Layer M1
    ECO reroute: 473 violations after detailed routing

The round keeps every clock wire as it stands, and the router could not clear them around those pins; the
first two runs showed the same count (482) before they stopped. The cause of these markers, which the
route stage's own detailed route did not report, was not found in this session. The three endpoints could
not be mended without new cells either: a slower launching register needs RVT cells, which the flow does
not read, and an SLVT capture register took hold further down (-0.4 to -2.9 ps at FF on
``eng_req_key[92]``). Release 2.0 therefore asks the route stage for more hold margin
(``ROUTE_HOLD_MARGIN``, 20 ps in ``release2/settings.mk``), so that the ECO round has no cell to place.

The second layout
-----------------

With 20 ps of hold margin before routing (``r2_route3``, from the same clock tree), the hold repair found
1,968 endpoints under the margin and, kept from breaking setup, added 34 cells; global route read -0.5 ps
of setup at SS and +18.3 ps of hold at FF. Detailed routing took 3,156 s and ended with 0 violations. The
routed layout left no endpoint under the ECO round's 5 ps (hold +5.8 ps at FF), so the round placed no
cell and routed nothing, and its Vt swap took setup at SS from -3.7 ps (TNS -9.0 ps) to +25.3 ps with
93 cells to SLVT (``r2_eco4``)::

    ECO reroute: no endpoint under the hold margin, no cell added and routing skipped
    ECO: 93 cells swapped to SLVT in all
    ECO after: slow setup WNS 25.3 ps TNS 0.0 ps, hold WNS 22.4 ps TNS 0.0 ps
    ECO after: fast setup WNS 184.6 ps TNS 0.0 ps, hold WNS 5.8 ps TNS 0.0 ps
    ECO after: 5 slew, 0 capacitance and 0 fanout violations

Sign-off of the second layout
-----------------------------

``signoff run --record`` judged the second layout at 1.000 ns (``r2_record``, 931 s, 8.0 GB peak) and at
1.111 ns under release 1.x's limits (``r2_900_rec``, 945 s), side by side, after ``make r2-handoff``. Every
check passed except one, at both clocks::

    FAIL  electrical   16 of 19 items passed, 176 s
            fail slew/func/SS: 5 pins over; worst _32147_/A 0.3416 ns (at most 0.32), _46642_/A 0.3414 ns (at most 0.32)
    SIGNOFF FAIL nadir_emt_r2 (not signed off): 29 passed; failed: electrical; not applicable: antenna, levels, faults, record
    SIGNOFF FAIL nadir_emt_r2_900 (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

The five pins are the loads of one net, the output of ``u_lookup_front.key_pin[11]``, already an SLVT
SDFHx1, into six gates of the two key hashes; the flow's own report after the ECO round counted the same
five. A larger driver needs a cell of another footprint and a route of its nets, which this session did not
make.

=============================== ================= ===================== ====================
Figure                          Limit             1.000 ns              1.111 ns
=============================== ================= ===================== ====================
Setup at SS, func and mbist     at least 0        +25.3 ps              +136.3 ps
Setup at SS, shift              at least 0        +921.1 ps             +1,032.1 ps
Setup at TT / FF, func          at least 0        +134.3 / +184.5 ps    +245.3 / +295.5 ps
Hold at SS / TT / FF            at least 0        +22.4 / +16.7 / +5.8  as at 1.000 ns
Power on the sustained run      34.8 / 31.4 mW    29.96 mW              27.03 mW
Static drop at peak             2.4% / 3%         1.16%                 1.04%
Clock-pin slew at TT            60 ps             46.7 ps               46.7 ps
Port skew                                         30.2 ps               30.2 ps
Bench                           112 cycles, 0     46 cycles an insert,  44, 0
                                lost              0 lost
Synthesis cells                 52,000            26,864                26,864
=============================== ================= ===================== ====================

DRC, LVS, routing, equivalence with the synthesis of release 2.0's RTL, the frozen check against release
1.3's layout (ports, pins, pin order, outline), the gate-level MBIST run with its nine planted faults, the
crossings and the rebuilt views passed. The LEF abstract and the pin table equal release 1.3's byte for
byte. The worst setup path at SS now runs through the move-word multiplexer (+25.3 ps); the core reset's
path to ``eng_rsp_alt`` that limited releases 1.2 and 1.3 no longer does, so the reset distribution was
left as it is. The worst hold path at FF is a scan input, ``eng_req_key[89]`` (+5.8 ps). Both are in
``runs/paths_r2.txt``.

The own checks of ``make signoff-r2``: Vt mix (0.4% SLVT), scan shift through all 16 chains, the IR map
(1.27% VDD and 1.45% VSS at 1.25 times peak at 1 GHz, 1.15% and 1.30% at 900 MHz), the LEF abstract, the timing models against
sign-off, the four-state check and the co-simulation with release 1.3 (four runs, 520,000 core cycles)
passed. The clock-tree check passed every macro lead (banks 55.1 to 80.9 ps, queue 41.2 and 44.5 ps at FF
after OCV) and the clock slew, and failed on the ring tree, whose mean insertion at FF is 20.5 ps below the
core tree's against a tolerance of 20.1 ps. The standard-cell check failed: 9.345 mW at 1.000 ns and
8.406 mW at 1.111 ns against 9.190 and 8.272 mW.

Power
-----

The table below comes from sign-off's power and IR checks on the first layout's finished database, before
its ECO round (``r2_power``, ``signoff run --only power,ir,slack`` with a configuration that names
``6_final``). The second layout reads 29.96 mW and 27.03 mW, with 9.345 mW and 8.406 mW of standard cells
(``r2_record``, ``r2_900_rec``). The breakdown of both releases is ``make power-breakdown``:

=================== ========== ========== ======= ========== ========== =======
Group (mW)          1.3, 1 GHz 2.0, 1 GHz Change  1.3, 900   2.0, 900   Change
=================== ========== ========== ======= ========== ========== =======
Nine macros         30.804     20.620     -33.1%  27.847     18.630     -33.1%
Clock network       1.776      2.029      +14.3%  1.599      1.826      +14.2%
Registers           2.597      2.300      -11.4%  2.336      2.069      -11.4%
Logic               5.839      4.955      -15.1%  5.256      4.455      -15.2%
Standard cells      10.211     9.283      -9.1%   9.191      8.350      -9.1%
Total               41.015     29.902     -27.1%  37.038     26.980     -27.2%
=================== ========== ========== ======= ========== ========== =======

Both total targets are met with room (34.8 mW and 31.4 mW). The standard cells miss their target of 10%
below release 1.3 by 0.093 mW at 1 GHz (9.283 against 9.190 mW) and by 0.078 mW at 900 MHz (8.350
against 8.272 mW). Static IR drop at the peak of the new workload is 1.16% (8.1 mV) at 1 GHz and 1.04% at
900 MHz, from 1.50% and 1.35% in release 1.3.

By unit at 1 GHz, the search queue falls from 5.631 to 0.799 mW and each bank by 19 to 21%. The clock root
falls by 20.5% (1.245 to 0.989 mW), the lookup front by 2.4% and the stash by 1.4%.

What each change gave, read from the lines of the breakdown at 1 GHz:

========================================= ============== ============== ===============================
Change                                    Line           1.3 to 2.0     Note
========================================= ============== ============== ===============================
Macro clock gates                         Macro clock    26.90 to       Idle edges 9.63 to 0 mW, an
                                          pins           17.29 mW       estimate on the kit's views
Hash input held at zero on lookups        Logic to       1.601 to       The 832 AND gates toggle with
                                          alt_bucket     1.132 mW       the read data they hold off
Slice and stage 1 registers behind gates  Registers on   1.578 to       880 to 544 registers
                                          the root       0.887 mW
Macro gates in place of the macro         Clock network  1.776 to       The ten ICGx8DC draw 0.119 mW
buffers, 27 new gates                                    2.029 mW
========================================= ============== ============== ===============================

The standard cells gain 1.68 mW in registers and logic and lose 0.25 mW in the clock network. Two lines
fell short of the estimate in the specification: the AND gates in front of the hash trees draw power
themselves, since their inputs follow the read data, so the hash logic saved 0.47 mW rather than about
1.4 mW; and the clock network grew, because ten strong gates and 27 gate roots replace nine buffers.
The key pins (0.348 mW) and the command registers (0.144 mW) are now the largest registers clocked in every
cycle, and the stash compare (0.944 mW) the second largest logic line.

The second attempt at the standard-cell target
----------------------------------------------

The sustained run keeps the stash empty through its steady window (``stash_count`` reads 0 there), yet the
stash compare draws 0.944 mW, because its twelve comparators follow the compare key at every lookup. Holding
the compared key at zero while the stash is empty removes that line without a change of function, since
every match is masked by its slot's occupancy (specification, "Release 2.0"; review row P-11). A trial of
that change (``r2s``) passed the twelve bench runs and synthesized to 25,319 cells, but its clock tree read
-58.2 ps at SS, on the queue's write data behind an 80 ps hold cell that the tree stage's hold repair put on
the output of ``mbist_busy``, and bank 4 led by 44.1 ps, under its floor.

The change went into ``release2/rtl.patch`` (b7db102) with these release 2.0 settings, each aimed at a
miss of the second layout or the trial:

=========================== ====================================================================== =====================
Setting                     What it does                                                           Miss it answers
=========================== ====================================================================== =====================
``CTS_HOLD_KEEPS_SETUP``    The tree stage's hold repair may not break setup                       Trial: -58.2 ps
``CTS_RING_TOPUP``          BUFx2 cells at the head of the ring chain once the macros hang, while  Second layout: ring
                            the larger of the two corners' ring-to-core differences (as a share    20.5 ps early at FF
                            of 10% of the core mean) falls
Third round of tap trials   A gated macro under its lead floor plus 5 ps after legalization tries  Trial: bank 4 at
                            its taps again (in the stage for every level, used only by gates)      44.1 ps
``ROUTE_FINAL_DRV``         Slew and capacitance repaired again on the final global routes         Second layout: 5
                                                                                                   pins at 341.6 ps
=========================== ====================================================================== =====================

A probe of the second layout's tree database at 4 threads (``drv_probe``) followed the key pin net through
the route stage: 222 ps at SS on the first global route, under the 224 ps at which the stage's repair
(30% margin on 320 ps) acts, unchanged by the repairs, and 246 ps after the incremental global route that
follows them. The stage's own report then read 357 ps, and sign-off 341.6 ps.

The first clean build of this commit stopped in release 1.0's clock-tree stage (``invalid command name
"NULL"``): for an ungated macro the stage took the macro's name from its group with ``lindex``, which drops
the escaped brackets of ``g_bank\[0\]``, so ``findInst`` found nothing. The gated-macro change had never
run on a release 1.x tree. cde524d takes the group as the name for an ungated macro. On release 1.0's
placement the stage then wrote a DEF equal byte for byte to the one that release 1.3's ``cts.tcl`` writes
(both at 4 threads), and in the clean build below release 1.0's finished layout equals its release build's.

The third layout
----------------

``make r2`` at cde524d in a clean clone with an empty build folder (``r2_layout3``):

- Synthesis: 25,319 logic cells (second layout's RTL: 24,620). Placement as the trial's.
- Clock tree (1,381 s beside release 1.0's route): after the second round bank 4 led by 44.1 ps and bank 1
  by 49.3 ps at FF; the third round hung both on other taps, and every bank then led by 58.4 to 84.2 ps, the
  queue by 29.3 ps. The ring chain took one HB4xp67 and six BUFx2 before the macros hung and two BUFx2 after:
  ring mean 429.0 ps against the core's 419.6 ps at SS, 234.5 against 244.2 ps at FF. Hold repair, kept from
  breaking setup, added 2,400 cells in functional mode and 248 in shift mode; the stage ended at +7.6 ps of
  setup at SS and +6.9 ps of hold at FF.
- Global route: -29.5 ps at SS before repair, -6.5 ps after; the second slew repair found 52 nets and
  added 94 buffers, and the stage's slew report after it is empty.
- Detailed route: 0 violations, 4,849 s at 8 threads beside release 1.0's ECO round (20.3 GB peak). The
  flow's extraction read +0.2 ps of setup at SS and +13.8 ps of hold at FF.
- ECO round (``r2_eco5``, stopped): three shift-mode endpoints, ``csr_addr[1]``, ``[3]`` and ``[4]``, read
  +4.4 to +4.6 ps of hold at FF, under the grade's 5 ps. The round placed an HB1xp67 on each, and its
  reroute over the whole die stood at 539, 465 and 462 markers after its first three passes, as the first
  layout's ended at 473. It was stopped, and release 2.0's ECO margin set to 4 ps (be5064b).
- ECO round at 4 ps (``r2_eco6``): no cell placed, no net routed; 44 cells swapped to SLVT took setup at SS
  from +0.2 to +15.6 ps, with hold at FF +13.8 ps in functional mode and +4.4 ps in shift mode, and no
  slew, capacitance or fanout violation.

The LEF abstract and the pin table of this layout equal release 1.3's byte for byte (``make r2-handoff``).
The same clean build rebuilt release 1.0's and the grade's layouts with the current stage scripts: their
``6_final.def`` and ``7_eco.def`` equal those of the builds judged in ``signoff_r9``, byte for byte.

Sign-off of the third layout and the port clock skew ECO
--------------------------------------------------------

``signoff run --record`` on the ECO round's layout (``r2_rec3`` at 1.000 ns, ``r2_900_rec3`` at 1.111 ns,
side by side with release 1.0's and the grade's judged layouts being rebuilt beside them) passed every
check of the layout but one: the electrical check now passes at both clocks (its two pending rows were
then taken out), and the frozen check could not run, because ECO 2's layout, which it compares with, was
being built at the time. At 1.000 ns one check failed::

    FAIL  clocks       19 of 21 items passed, 741 s
            fail port_skew/func/SS/core_clk: 0.053 ns (at most 0.05), u_lookup_front.key_pin[98]$_DFF_P_/CLK at 0.3143, mean 0.3673; 12 of 252 port registers over

The twelve registers over the limit are all the loads of one leaf, ``clknet_leaf_3_core_clk_regs``, a BUFx8
beside the key pins; on the flow's extraction they arrive at 337.8 to 339.3 ps at SS, the next leaves of key
pin registers at 341.8 ps. Timed with each smaller buffer in its place, a BUFx4 moved them to 345.5 ps with
35.5 ps of clock slew at SS (BUFx5: 339.6 ps; BUFx3: 340.6 ps, 41.1 ps; BUFx2: 349.2 ps, 58.4 ps), with setup
and hold WNS unchanged (``leaf_try``). ``make r2-skew`` (``release2/skew_eco.tcl``) makes that change on the
ECO round's layout: the leaf sized down in place, three fillers in the freed sites, and its input and output
nets routed again with every other net held (``eco/route_held.tcl``), 0 violations in 47 s of detailed
routing. On its extraction the twelve registers arrive at 345.5 to 346.9 ps and the earliest key pin register
at 342.7 ps; setup at SS stays +15.6 ps and hold at FF +13.8 ps. The clock-tree own check on it passed: banks
lead by 58.0 to 77.2 ps and the queue by 39.4 and 40.0 ps at FF after OCV, and the ring tree stands 3.1 ps
early at SS (tolerance 37.8 ps) and 14.7 ps early at FF (tolerance 22.3 ps). Its first sign-off
(``r2_rec4``, stopped) found the three new fillers' supply pins open; the script now runs ``global_connect``
after placing them.

The released layout: sign-off and power
----------------------------------------

``signoff run --record`` on the skew ECO's layout at 4092a26 (``r2_rec5`` at 1.000 ns, 893 s, 8.2 GB peak, and
``r2_900_rec5`` at 1.111 ns, 864 s, side by side at 7 jobs each)::

    SIGNOFF PASS nadir_emt_r2: 29 passed; not applicable: lock, antenna, levels, faults, record
    SIGNOFF PASS nadir_emt_r2_900: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

(``lock`` had nothing to compare in that clone's folder; the record check wrote the rows that ``make
signoff`` compares with.)

=============================== ================= ===================== ====================
Figure                          Limit             1.000 ns              1.111 ns
=============================== ================= ===================== ====================
Setup at SS, func / mbist       at least 0        +15.6 / +26.1 ps      +126.6 / +137.1 ps
Setup at SS, shift              at least 0        +942.9 ps             +1,053.9 ps
Setup at TT / FF, func          at least 0        +142.0 / +191.2 ps    +253.0 / +302.2 ps
Hold at SS / TT / FF, func      at least 0        +21.3 / +23.5 / +13.8 as at 1.000 ns
Hold at FF, shift               at least 0        +4.4 ps               +4.4 ps
Port clock skew at SS           50 ps             48.8 ps               48.8 ps
Clock-pin slew at TT            60 ps             47.5 ps               47.5 ps
Power on the sustained run      34.8 / 31.4 mW    29.49 mW              26.61 mW
Static drop at peak             3% at 1.25 x      1.32%                 1.19%
Bench                           112 cycles, 0     46 cycles an insert,  44, 0
                                lost              0 lost
Coverage, mutants               90%, 85% / 70%    99.8% lines, 98.9%    not run at 1.111 ns
                                                  branches; 29 of 30,
                                                  19 of 20
=============================== ================= ===================== ====================

DRC, LVS, routing, equivalence with the synthesis of release 2.0's RTL, the frozen check against release
1.3's final layout, the gate-level MBIST run with its nine planted faults, the crossings and the rebuilt views
passed. The worst setup path at SS runs from ``clear_active`` to bank 2's write enable (+15.6 ps), and the
worst hold path at FF is the shift-mode input of ``csr_addr`` (+4.4 ps); both are in ``runs/paths_r2.txt``.

The power breakdown of this layout (``make power-breakdown-2.0`` with ``r2_rec5`` and ``r2_900_rec5`` as the
sign-off runs) against release 1.3's (``signoff_r9``):

=================== ========== ========== ======= ========== ========== =======
Group (mW)          1.3, 1 GHz 2.0, 1 GHz Change  1.3, 900   2.0, 900   Change
=================== ========== ========== ======= ========== ========== =======
Nine macros         30.804     20.702     -32.8%  27.847     18.704     -32.8%
Clock network       1.776      2.267      +27.7%  1.599      2.041      +27.6%
Registers           2.597      2.345      -9.7%   2.336      2.110      -9.7%
Logic               5.839      4.176      -28.5%  5.256      3.758      -28.5%
Standard cells      10.211     8.788      -13.9%  9.191      7.908      -14.0%
Total               41.015     29.490     -28.1%  37.038     26.613     -28.1%
=================== ========== ========== ======= ========== ========== =======

The stash falls from 1.051 to 0.186 mW: the logic that feeds ``stash_action`` draws 0.101 mW with 3,445
cells, against 0.944 mW on the first layout. The search queue falls from 5.631 to 0.811 mW and each bank by
17 to 21%. The clock network is 0.24 mW above the first layout's 2.029 mW: the clock root draws 1.119 mW
(first layout 0.989) and the lookup front's gated branches 0.551 mW (0.440); the largest clock cells are the
root's BUFx16f delay buffers, whose count the tree's balance sets. The key pin registers (0.298 mW) and
the hash trees behind ``alt_bucket`` (1.118 mW) are the largest lines left.

``make signoff`` of every level
-------------------------------

Run ``signoff_r10`` is ``make signoff THREADS=8`` at 8db718a in a clone whose build folder was empty at
cde524d. Its layouts were built in that folder by their own targets while the clone moved from cde524d to
8db718a: ``make r2`` beside ``make eco`` (release 1.0) and then ``make grade1g-handoff``, ``make eco1``,
``make eco2``, ``make r2-skew`` and ``make r2-handoff``. No stage script, setting or source of release 1.x
changed over those commits. Stage times, each tool run's own (``/usr/bin/time``), with two 8-thread jobs
sharing the machine most of the time:

========================= ============== ============== ============== ==============================
Stage                     Release 1.0    1 GHz grade    Release 2.0    Peak memory
========================= ============== ============== ============== ==============================
Placement                 117 s          184 s          125 s          1.0 GB
Clock tree                134 s          175 s          1,381 s        1.2 GB (2.0: tap trials)
Routing                   3,047 s        2,943 s        4,849 s        19.4, 19.9 and 20.3 GB
ECO round reroute         2,571 s        9 s            8 s            21.4 GB (release 1.0)
Skew ECO                                                about 300 s    edit 205 s, route 47 s
========================= ============== ============== ============== ==============================

``make signoff`` itself built only release 1.0's hand-off views, whose key lists ``flow/handoff_sdc.tcl``,
and judged the seven configurations::

    SIGNOFF PASS nadir_emt: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS nadir_emt_1ghz: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS nadir_emt_eco2_900: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS nadir_emt_r2_900: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS nadir_emt_r2: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS nadir_emt_eco2: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS nadir_emt_eco1: 30 passed; not applicable: lock, antenna, levels, faults

and it exited with status 0 after 5,253 s

(``lock`` has nothing to compare in a clone outside the project's folder; the release run below compares
it.) Every own check passed on every level. On release 2.0: Vt mix 0.3% SLVT (87 of 34,170 cells), the clock
trees (banks 58.0 to 77.2 ps, queue 39.4 ps at FF; ring tree 3.1 ps early at SS and 14.7 ps early at FF
against 37.8 and 22.3 ps), scan shift through all 16 chains (250 to 251 flops), IR at 1.25 times peak (VDD
1.29%, VSS 1.64% at 1.000 ns; 1.17% and 1.48% at 1.111 ns), the LEF abstract, the timing models against
sign-off (572 port checks), the standard-cell power check (8.788 and 7.908 mW), the co-simulation with
release 1.3 (four runs, 520,000 core cycles) and the four-state check. The DEF of release 1.0's, ECO 1's,
the grade's and ECO 2's final layouts equals the one judged in ``signoff_r9``, byte for byte.

The release bars, ``signoff run signoff/nadir_emt_r2.toml --release`` at 8db718a on the same layout, from a
checkout beside the lock (run ``release_2_0``, 1,390 s at 4 jobs)::

    SIGNOFF PASS nadir_emt_r2: 31 passed; not applicable: antenna, levels, faults
