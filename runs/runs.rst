Runs
====

Each row is one run of the flow. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 35 ps of
setup uncertainty; hold is at the fast corner. Cell area leaves out the macros.

=========== ======== ============ ======== ======== ========= ========= ======= ========== ================================
Run         Commit   Stage        WNS (ps) TNS (ps) Hold (ps) Overflow  DRC     Cell area  Record
=========== ======== ============ ======== ======== ========= ========= ======= ========== ================================
synth_d8    db4a702~ synthesis    n/a      n/a      n/a       n/a       n/a     3,164      001_first_synthesis.rst
place_d8    db4a702~ placement    +236.5   0        not run   not run   n/a     3,450      002_first_placement.rst
place_d12   e4f3fa6  placement    +132.4   0        not run   not run   n/a     3,928      002_first_placement.rst
cts_d12     5155ed4  clock tree   +61.1    0        +7.5      n/a       n/a     not read   003_clock_tree_and_global_route.rst
grt_d12     5155ed4  global route +34.6    0        +2.4      0         n/a     not read   003_clock_tree_and_global_route.rst
route_d12   5155ed4  routed       +56.8    0        +1.6      0         0       not read   004_first_signoff.rst
signoff_d12 5155ed4  sign-off     +56.8    0        +1.8      0         0       4,309      004_first_signoff.rst
eco_d12     5155ed4  ECO          stopped  stopped  stopped   n/a       561,554 not read   005_eco_round.rst
signoff_r2  509656d  sign-off     +59.0    0        -3.4      0         0       4,369      006_second_layout.rst
eco_r2b     cd609ff~ ECO reroute  +57.7    0        -4.4      n/a       0       not read   005_eco_round.rst
route_r3    4d7532a  routed       -12.1    -12.1    +3.4      0         0       not read   007_third_layout.rst
eco_r3      cd609ff  ECO Vt swap  +33.7    0        +1.5      n/a       n/a     not read   005_eco_round.rst
signoff_r3  760ac39  sign-off     +33.7    0        +1.5      0         0       4,420      007_third_layout.rst
eco_r3h     1ce9eee~ ECO reroute  stopped  stopped  stopped   n/a       381     not read   008_eco_reroute.rst
grid_r3     0e50160~ grid study   n/a      n/a      n/a       n/a       n/a     n/a        009_power_grid.rst
shift_r3    1c4a454~ hold study   n/a      n/a      -4.8      n/a       n/a     n/a        010_shift_hold.rst
route_r4    87104fd  routed       -4.8     -4.8     +7.0      0         0       not read   011_fourth_layout.rst
signoff_r4t 87104fd~ sign-off     +31.8    0        +7.0      0         0       4,412      011_fourth_layout.rst
eco_r4      87104fd  ECO reroute  +31.9    0        +9.5      n/a       0       not read   008_eco_reroute.rst
signoff_r4  87104fd  sign-off     +31.9    0        +9.5      0         0       4,413      011_fourth_layout.rst
signoff_r5  01662ce  sign-off     +31.9    0        +9.5      0         0       4,413      012_release_1_0.rst
release_1_0 01662ce  release bars +31.9    0        +9.5      0         0       4,413      012_release_1_0.rst
eco1_r1     c936e5f~ ECO sign-off +31.9    0        +9.5      0         0       4,414      013_eco1.rst
eco1_r2     c936e5f~ ECO sign-off +31.9    0        +9.5      0         0       4,414      013_eco1.rst
signoff_r6  c936e5f  sign-off     +31.9    0        +9.5      0         0       4,414      013_eco1.rst
release_1_1 c936e5f  release bars +31.9    0        +9.5      0         0       4,414      013_eco1.rst
gap_r1      a68b611  gap at 1 GHz -79.1    -8,262.2 n/a       n/a       n/a     n/a        014_grade_1ghz.rst
g1_place_r1 a68b611  placement    +125.6   0        not run   not run   n/a     4,016      014_grade_1ghz.rst
g1_cts_r1   a68b611  clock tree   +13.0    0        +7.1      n/a       n/a     not read   014_grade_1ghz.rst
g1_grt_r1   a68b611  global route -21.9    -47.2    +11.6     0         n/a     not read   014_grade_1ghz.rst
g1_route_r1 a68b611  routed       -8.6     -20.1    +7.2      0         0       not read   014_grade_1ghz.rst
g1_eco_r1   a68b611  ECO reroute  stopped  stopped  stopped   n/a       stopped not read   014_grade_1ghz.rst
g1_eco_r2   5043774~ ECO Vt swap  +17.1    0        +7.2      n/a       n/a     not read   014_grade_1ghz.rst
g1_so_r1    5043774  sign-off     +17.1    0        +7.2      0         0       4,492      014_grade_1ghz.rst
g1_record   f9b4496~ sign-off     +17.1    0        +7.2      0         0       4,492      014_grade_1ghz.rst
signoff_r7  f9b4496  sign-off     +17.1    0        +7.2      0         0       4,492      014_grade_1ghz.rst
release_1_2 f9b4496  release bars +17.1    0        +7.2      0         0       4,492      014_grade_1ghz.rst
e2_layout   cc9fae7  ECO 2 route  +15.9    0        +7.3      n/a       0       not read   015_eco2.rst
e2_record   cc9fae7~ sign-off     +15.9    0        +7.3      0         0       4,492      015_eco2.rst
e2_900_rec  cc9fae7~ sign-off 900 +126.9   0        +7.3      0         0       4,492      015_eco2.rst
signoff_r8  5c07997  sign-off     +15.9    0        +7.3      0         0       4,492      015_eco2.rst
signoff_r9  9b35767  sign-off     +15.9    0        +7.3      0         0       4,492      015_eco2.rst
r2_place    96dc4c8~ placement    +105.7   0        not run   not run   n/a     not read   017_release_2_0.rst
r2_cts1     96dc4c8~ clock tree   -36.1    -354.0   +7.5      n/a       n/a     not read   017_release_2_0.rst
r2_cts2     96dc4c8~ clock tree   -37.8    -57.9    +8.3      n/a       n/a     not read   017_release_2_0.rst
r2_cts3     96dc4c8~ clock tree   +21.4    0        +7.0      n/a       n/a     not read   017_release_2_0.rst
r2_cts4     96dc4c8~ clock tree   stopped  stopped  stopped   n/a       n/a     not read   017_release_2_0.rst
r2_cts5     96dc4c8  clock tree   +14.3    0        +8.5      n/a       n/a     not read   017_release_2_0.rst
r2_grt1     96dc4c8  global route -74.5    -2,259.0 +12.0     0         n/a     not read   017_release_2_0.rst
r2_route    09111cf  routed       -9.7     -37.2    -0.4      0         0       not read   017_release_2_0.rst
r2_power    09111cf  sign-off     -9.7     n/a      -0.4      n/a       n/a     n/a        017_release_2_0.rst
r2_eco1     09111cf  ECO reroute  stopped  stopped  stopped   n/a       stopped not read   017_release_2_0.rst
r2_eco2     09111cf~ ECO reroute  stopped  stopped  stopped   n/a       stopped not read   017_release_2_0.rst
r2_eco3     4f938d5  ECO reroute  stopped  stopped  stopped   n/a       473     not read   017_release_2_0.rst
r2_grt3     5589f1f  global route -0.5     -0.5     +18.3     0         n/a     not read   017_release_2_0.rst
r2_route3   5589f1f  routed       -3.7     -9.0     +5.8      0         0       not read   017_release_2_0.rst
r2_eco4     5589f1f  ECO Vt swap  +25.3    0        +5.8      n/a       n/a     not read   017_release_2_0.rst
r2_record   5589f1f  sign-off     +25.3    0        +5.8      0         0       4,714      017_release_2_0.rst
r2_900_rec  5589f1f  sign-off 900 +136.3   0        +5.8      0         0       4,714      017_release_2_0.rst
r2_cts6     cde524d  clock tree   +7.6     0        +6.9      n/a       n/a     not read   017_release_2_0.rst
r2_grt4     cde524d  global route -6.5     -12.5    +14.3     0         n/a     not read   017_release_2_0.rst
r2_route4   cde524d  routed       +0.2     0        +13.8     0         0       not read   017_release_2_0.rst
r2_eco5     cde524d  ECO reroute  stopped  stopped  stopped   n/a       462     not read   017_release_2_0.rst
r2_eco6     be5064b  ECO Vt swap  +15.6    0        +13.8     n/a       n/a     not read   017_release_2_0.rst
r2_rec3     be5064b  sign-off     +15.6    0        +4.4      0         0       4,848      017_release_2_0.rst
r2_900_rec3 be5064b  sign-off 900 +126.6   0        +4.4      0         0       4,848      017_release_2_0.rst
r2_skew     5b553c4  skew ECO     +15.6    0        +13.8     n/a       0       not read   017_release_2_0.rst
r2_rec4     5b553c4  sign-off     stopped  stopped  stopped   n/a       n/a     4,848      017_release_2_0.rst
r2_rec5     4092a26  sign-off     +15.6    0        +4.4      0         0       4,848      017_release_2_0.rst
r2_900_rec5 4092a26  sign-off 900 +126.6   0        +4.4      0         0       4,848      017_release_2_0.rst
signoff_r10 8db718a  sign-off     +15.6    0        +4.4      0         0       4,848      017_release_2_0.rst
release_2_0 8db718a  release bars +15.6    0        +4.4      0         0       4,848      017_release_2_0.rst
r21_eco2a   9173b45~ ECO reroute  n/a      n/a      n/a       n/a       0       not read   018_release_2_1.rst
r21_eco2b   9173b45~ ECO reroute  n/a      n/a      n/a       n/a       0       not read   018_release_2_1.rst
r21_cts1    9173b45~ clock tree   +4.7     0        +6.9      n/a       n/a     not read   018_release_2_1.rst
r21_grt1    9173b45~ global route -2.4     -8.3     +11.3     0         n/a     not read   018_release_2_1.rst
r21_route1  9173b45~ routed       -7.7     -8.1     +12.2     0         0       not read   018_release_2_1.rst
r21_eco1    9173b45~ ECO Vt swap  +21.2    0        +12.2     n/a       0       not read   018_release_2_1.rst
r21_try1    9173b45~ sign-off     +21.2    0        +10.2     0         1       4,846      018_release_2_1.rst
r21_cts2    9173b45  clock tree   +9.8     0        +6.9      n/a       n/a     not read   018_release_2_1.rst
r21_grt2    9173b45  global route -11.8    -21.3    +14.9     0         n/a     not read   018_release_2_1.rst
r21_route2  9173b45  routed       -4.6     -4.6     +14.4     0         0       not read   018_release_2_1.rst
r21_eco3    9173b45  ECO Vt swap  +16.2    0        +13.2     n/a       0       not read   018_release_2_1.rst
r21_try2    9173b45  sign-off     +16.2    0        +9.4      0         1       4,841      018_release_2_1.rst
r21_900_try 9173b45  sign-off 900 +127.2   0        +9.4      0         1       4,841      018_release_2_1.rst
r21_route3  ddfde26  routed       n/a      n/a      n/a       0         0       not read   018_release_2_1.rst
r21_cts3    ddfde26  clock tree   +9.8     0        +6.9      n/a       n/a     not read   018_release_2_1.rst
size_bound  149c870  size check   n/a      n/a      n/a       n/a       n/a     n/a        019_size_bound.rst
r2_rebuild  d96bb75  routed       +15.6    0        +13.8     n/a       0       4,848      020_eco3.rst
e3_tap      d96bb75~ crossings    n/a      n/a      n/a       n/a       n/a     n/a        020_eco3.rst
e3_e1       d96bb75~ ECO metal    -90.5    -90.5    +13.8     n/a       0       4,848      020_eco3.rst
eco3        d96bb75  ECO metal    +15.6    0        +13.8     n/a       0       4,848      020_eco3.rst
e3_func     d96bb75  bench        n/a      n/a      n/a       n/a       n/a     n/a        020_eco3.rst
e3_signoff  d96bb75  sign-off     +15.6    0        +4.4      0         0       4,848      020_eco3.rst
e3_rec      d96bb75  sign-off     +15.6    0        +4.4      0         0       4,848      020_eco3.rst
e3_900_rec  d96bb75  sign-off 900 +126.6   0        +4.4      0         0       4,848      020_eco3.rst
rel_2_0_1   260132a  release bars +15.6    0        +4.4      0         0       4,848      020_eco3.rst
release_1_3 5c07997  release bars +15.9    0        +7.3      0         0       4,492      015_eco2.rst
=========== ======== ============ ======== ======== ========= ========= ======= ========== ================================

``db4a702~`` marks runs made on the working tree just before that commit, with ``STASH_DEPTH`` at 8. The
depth-12 layout runs were made in the build folder ``build/nadir_emt_d12`` with the scripts as committed in
5155ed4 (the GDS of ``signoff_d12`` was streamed again after the fix that commit holds). Hold at ``route_d12``
is OpenROAD's own extraction; ``signoff_d12`` is the sign-off command's.

From ``signoff_r2`` on, each layout was built by ``make signoff`` from a clean clone with an empty
``build`` folder; ``signoff_r3`` reran only the ECO round and sign-off on the layout of ``route_r3``, as the
content keys showed. ``cd609ff~`` marks a run of the working tree before that commit. Shift-mode hold is
not in this table: -60.8 ps at ``signoff_r2`` and -4.8 ps at ``signoff_r3``, both at SS.

``eco_r3h`` stopped with DRT-1231 in the router's first pass, with 381 markers at 90% of it. ``grid_r3``
solved the drop of grid variants on ``signoff_r3``'s layout, and ``shift_r3`` timed the 16 scan-input paths
of ``signoff_r2`` and ``signoff_r3`` at each stage; the hold column gives ``signoff_r3``'s worst. ``route_r4``
ran from a copy of the working tree whose stage scripts equal those of 87104fd, and ``signoff_r4t`` judged
it after the metal-free ECO round of 760ac39, with the row for the shift miss still pending. ``eco_r4`` is the
ECO round of 87104fd on ``route_r4``'s finished layout, judged by ``signoff run --only`` placement,
parasitics, slack, electrical, routing, drc and lvs. ``signoff_r4`` is ``make signoff`` from a fresh clone of
87104fd with an empty build folder, judged again at a98f08c with the committed hand-off views.
``signoff_r5`` is ``make signoff`` in a clean clone of the release commit 01662ce on ``signoff_r4``'s build
folder, in which no stage ran again, and ``release_1_0`` is ``signoff run --release`` on the same layout.
``eco1_r1`` and ``eco1_r2`` judged the ECO 1 layout before its commit; ``eco1_r1`` failed the frozen check
on its configuration and the record check for want of a row. ``signoff_r6`` is ``make signoff`` of both
levels in a clean clone of c936e5f, and ``release_1_1`` is ``signoff run --release`` on the ECO layout. Their
figures are the ECO layout's; release 1.0's stay those of ``signoff_r5``.

The rows from ``gap_r1`` on are the 1 GHz grade's, at a 1.000 ns core clock. ``gap_r1`` timed release 1.1's
layout under the grade's constraints. ``g1_place_r1`` to ``g1_route_r1`` are the stages of the grade's first
layout, ``g1_eco_r1`` its ECO round with the release's 10 ps hold margin, stopped by the router, and
``g1_eco_r2`` the round with the grade's 5 ps margin. ``g1_so_r1`` judged that layout and failed on the
spare cells' supply pins. ``signoff_r7`` is ``make signoff`` of all three levels in a clean clone of 8ae2fe7
with an empty build folder, moved to f9b4496 (the record row alone) before the grade's sign-off;
``g1_record`` is ``signoff run --record`` on its grade layout, and ``release_1_2`` the release run on it. The
row of ``signoff_r7`` gives the grade's figures; its release 1.0 and ECO 1 figures equal ``signoff_r4``'s
and ``eco1_r2``'s.

The rows from ``e2_layout`` on are release 1.3's, ECO 2 on the grade's layout. ``e2_layout`` is ``make eco2``
(the flow's extraction, func mode; the router column is the route's own count), ``e2_record`` and
``e2_900_rec`` are ``signoff run --record`` on that layout at 1.000 ns and at 1.111 ns under release 1.x's
limits (``nadir_emt_eco2_900``), made on the working tree before cc9fae7, which adds only their records and
the pin-access check, with which ``make eco2`` wrote the same layout byte for byte. ``e2_bench`` is
``signoff run --only lock,design,bench`` on ECO 2's patched copy at 1.0 ns, and ``e2_own`` the own checks of
``make signoff-eco2`` on the same layout and ``e2_record``'s output. ``signoff_r8`` is
``make signoff`` of all five configurations in a clean clone with an empty build folder, moved from 7df9dba
to cc9fae7 and 5c07997 before its second and third steps; its row gives ECO 2's figures at 1 GHz, and the
figures of the other levels equal their release runs'. ``signoff_r9`` is ``make signoff`` again in that clone at
9b35767, in which no stage ran again.

The rows from ``r2_place`` on are release 2.0's layout, built by ``make r2`` in ``build/release2/root``.
``r2_cts1`` to ``r2_cts5`` are five builds of the clock tree on the stage's own estimates, each with one
change of the macro hang or the gate enables; ``r2_cts4`` stopped in its report after the stage script
was edited under it. ``r2_grt1`` stopped before detailed routing, below the stage's -25 ps limit.
``r2_route`` is the flow's extraction of the finished layout, and ``r2_power`` ``signoff run --only
power,ir,slack`` on it at both clocks, with a configuration that names ``6_final``. ``r2_eco1`` and
``r2_eco2`` are the ECO round's whole-die and held-net routes, both stopped by DRT-1231, and ``r2_eco3``
the whole-die route again after it, which ended with 473 markers. ``r2_grt3`` to ``r2_eco4`` are the second
layout, routed with 20 ps of hold margin from the same clock tree, and ``r2_record`` and ``r2_900_rec``
``signoff run --record`` on it at both clocks (SIGNOFF FAIL on electrical alone). ``r2_cts6`` to ``r2_route4`` are
the third layout (the stash compare held still), built by ``make r2`` in a clean clone of cde524d with an
empty build folder; ``r2_eco5`` is its ECO round with three delay cells, stopped after three passes of the
whole-die reroute, and ``r2_eco6`` the round at 4 ps of margin. ``r2_rec3`` and ``r2_900_rec3`` judged that
layout (port clock skew at SS failed; the frozen check could not run while ECO 2's layout was being built).
``r2_skew`` is ``make r2-skew`` on it (the flow's extraction; router column: the held route's count),
``r2_rec4`` its sign-off, stopped after the grid check found the new fillers' supply pins open, and
``r2_rec5`` and ``r2_900_rec5`` ``signoff run --record`` on the skew layout of 4092a26 (SIGNOFF PASS). ``signoff_r10`` is ``make signoff`` of
all seven configurations at 8db718a in the clone of ``r2_cts6``, in which the layouts had been built by their
own targets and no layout stage ran again; its row gives release 2.0's figures at 1 GHz, and those of the
other levels equal their release runs'. ``release_2_0`` is ``signoff run --release`` on the same layout. ``r21_eco2a`` and ``r21_eco2b`` are the ECO round at 10 ps on release 2.0's
released layout (``6_final`` of ``r2_route4``) with the clock nets' non-default rules kept and taken off;
their databases are not released. ``r21_cts1`` to ``r21_try1`` are release 2.1's first layout, built with
the clock-tree stage as first written (sizing before the hangs) and judged at 1.000 ns before its views
existed (DRC column: the sign-off deck's markers). ``r21_cts2`` to ``r21_900_try`` are the second layout, ``make
r21`` in a clean clone of 9173b45, and its sign-off at both clocks (``make signoff-r21`` and
``signoff-r21-900``) before its views were committed. ``r21_route3`` is the route stage again on the
second layout's clock tree with V1 blocked around the clock gates' pin vias (its timing was not read), and
``r21_cts3`` the clock tree of ddfde26 on the same placement.
``r2_rebuild`` is ``make r2-skew`` at d96bb75 in a build folder that started empty, which gave release 2.0's
layout again (``make r2-handoff`` wrote its LEF abstract, both Liberty views and pin table equal to
``views/r2``). ``e3_tap`` is the crossings check on the
synthesized netlist of the first-stage mend (``tests/cases/eco3_first_stage.patch``), without placement.
``e3_e1`` is ECO 3's first edit, which took the reset from the nearest leaf of its tree, and ``eco3`` is
``make eco3`` at d96bb75 (timing from ``eco/eco3/timing.tcl``). ``e3_func`` is the bench, coverage and
mutants on ECO 3's patched copy, ``e3_signoff`` is ``make signoff-eco3`` and ``signoff-eco3-900``
(SIGNOFF FAIL on the record check alone, before the rows were written, and every own check passing), and
``e3_rec`` and ``e3_900_rec`` are ``signoff run --record`` on the same layout (hold column: shift at FF). ``rel_2_0_1`` is ``signoff run
signoff/nadir_emt_eco3.toml --release`` at 260132a (SIGNOFF PASS).
