Power grid margin
=================

In run signoff_r3 the static drop at 1.25 times peak was 2.19% on VDD and 2.98% on VSS, against 3% a rail,
and sign-off read 2.39% at peak against its bar of 2.4%. The IR-map check put the worst point of both rails
at the queue macro::

    rail  supply_v  peak_mv  scaled_mv  scaled_pct  worst_instance                                      x_um    y_um
    VDD   0.700     12.28    15.35      2.19        u_insert_engine.u_search_queue.u_sram_queue.u_ram  102.38  18.05
    VSS   0.700     16.70    20.88      2.98        u_insert_engine.u_search_queue.u_sram_queue.u_ram  102.38  17.66

Causes
------

Two causes were read from the grid and the map.

The M9 straps were aligned so that each VDD pad covered two VDD straps and each VSS pad one VSS strap, with
both nets at a 10 um pitch. The six VSS bumps therefore fed the mesh through five source points each and
the five VDD bumps through ten (``bumps.tsv``), and the VSS map was worse than the VDD map over the whole
bank area. Between banks 6 and 7 the VSS drop was 15.1 mV against 11.0 mV on VDD.

The queue draws 4.98 mW in sign-off's power report, against 2.86 mW for a bank, on 8.36 x 33.6 um, an
eighth of a bank's area. The core grid gave it what it gives any area: two M5 straps of each net across its
width (88 vias to its M4 pins a net, against 330 to 440 for a bank) and no M7 strap above it, since M7
repeats every 21.6 um. Its pins were 6 mV below anything else on VSS.

Fix
---

``flow/pdn.tcl`` now repeats each net's M8 and M9 straps six times a bump pitch (8.333 um), VDD and VSS
interleaved, with a VDD strap 2.083 um east and north of each bump. Every pad, of either net, covers two
straps of its own net on each layer, so each of the 11 bumps has ten feed points. M8 and M9 carry no
signals, so the denser mesh costs no tracks.

The queue gets a grid of its own: M5 straps every 1.35 um and M7 straps every 4.32 um over the macro, joined
down to its pins and up to M8. That is 1.2 M5 straps and 0.4 M7 straps of each net per milliwatt, against
1.1 and 0.3 for a bank. The M7 straps take about a quarter of the M7 tracks over the 8.36 um of the queue,
which no bus crosses. No strap was added near the banks, since the map did not show the lower layers there
to be the limit once the mesh was even.

Study
-----

Each variant of the grid was built by ``flow/pdn.tcl`` on the signoff_r3 layout with its signal wires and
supply wires removed, and the drop was solved by OpenROAD's ``analyze_power_grid`` with the kit's layer
resistances, sign-off's power of each instance in signoff_r3 times 1.25, and the feed points that the grid
stage wrote. This is an estimate for choosing the grid, not a sign-off figure. On the grid of signoff_r3 it
read 2.20% and 3.01%, against 2.19% and 2.98% from the IR-map check.

================================ ========== ========== ============================================
Grid at 1.25 times peak          VDD        VSS        Worst VSS point after the queue
================================ ========== ========== ============================================
signoff_r3                       2.20%      3.01%      15.1 mV between banks 6 and 7
Even mesh only                   2.07%      2.58%      11.8 mV between banks 6 and 7
Queue grid only                  1.76%      2.14%      15.0 mV between banks 6 and 7
Both                             1.51%      1.69%      11.7 mV between banks 6 and 7
================================ ========== ========== ============================================

With both changes the queue (11.9 mV on VSS) is no longer apart from the bank channels (11.7 mV), and the
worst VDD point is the supply pin of bank 4 (10.6 mV). Both rails are more than 10% under the 3% bar. The
sign-off figures of the layout built with this grid are in the record of that layout.
