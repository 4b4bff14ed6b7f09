The 1 GHz grade
===============

The grade is release 1.1's block at a 1.000 ns core clock, in release 1.1's outline with its pins, pin
order and bumps. Its RTL and testbench are release 1.1's patched copy, unchanged; the ring clock, the
scan shift, the uncertainties and the port budgets in ps are release 1.x's. The grade runs the release's
Makefile and stage scripts in a folder of its own (``grade1g/grade1g.mk``), with its constraints written
from the release's by ``grade1g/derive_sdc.py`` and its stage settings in ``grade1g/settings.mk``.

Gap of release 1.1 at 1.000 ns
------------------------------

``gap_r1`` timed release 1.1's routed layout (``build/eco1/nadir_emt/7_eco.odb`` on its own extraction) at
the slow corner under the grade's constraints, with ``grade1g/gap.tcl``, and sorted every setup endpoint
under +50 ps of slack with ``grade1g/gap_table.py``. Cells and SLVT are the means over the worst path to
each failing endpoint::

    func: 246 setup endpoints under 0 ps at SS; WNS -79.1 ps, TNS -8,262.2 ps
    class                                                 count   WNS ps    TNS ps  cells  SLVT  0-50ps
    stash key and action gate enables                         6    -79.1    -266.6   13.8   0.0       8
    stash entry registers, from the engine response         170    -70.9   -6351.4   15.8   0.1     274
    engine request and stash read, from the read slot        28    -59.6    -721.1   15.2   0.0      77
    stash lookup, key compare to the action                   0      0.0       0.0    0.0   0.0      10
    search queue write data                                  14    -51.5    -490.4   15.0   0.0      20
    bank write data, from the BIST controller                28    -32.4    -433.3   10.8   0.0     166
    bank address and control                                  0      0.0       0.0    0.0   0.0       2
    bank read to the move word                                0      0.0       0.0    0.0   0.0       7
    from input ports                                          0      0.0       0.0    0.0   0.0       1

    mbist: 232 setup endpoints under 0 ps at SS; WNS -79.1 ps, TNS -7,772.1 ps
    (the same classes without the search queue write data, which BIST mode does not time from the engine)

Every failing endpoint lies in the insertion engine's stash and write-data paths, or in the BIST write data
that shares the banks' write-data pins. The worst path starts at ``eng_rsp_tag[0]``, decodes the response
tag and the slot through 14 LVT cells and ends on the enable of slot 9's key gate. The lookup pipeline,
the hashes, the ports and every other clock-gate enable keep more than 50 ps. No class asks for logic
depth that a change of Vt and upsizing cannot give: the failing paths are 11 to 16 cells long with no SLVT
cell on them, and SLVT cells are 15 to 17% faster than LVT at the slow corner (rise delay in the middle of the SS tables of
``NAND2x1``, ``INVx2`` and ``AOI22x1``). The plan is therefore Vt and
repair, with the RTL left as released, and the classes above are the ones to read after each stage.

Vt plan
-------

SLVT is spent in three places and measured after each stage with the own check ``vt-mix``:

1. Synthesis maps to LVT only, as in release 1.x. At 1,000 ps it wrote the same netlist as at 1,111 ps,
   byte for byte (23,785 logic cells): ABC maps for delay whatever the target, so synthesis at the new
   period is no lever here.
2. The resizer after placement, after the clock tree and at global route, which may swap a cell's Vt
   (``repair_timing``), and the hold repair, which uses LVT delay cells.
3. The ECO round's Vt swap (``flow/eco.tcl``): every cell on a setup path under 15 ps of slack at the
   slow corner, and every driver of a net over 290 ps of slew, goes to SLVT.

The budget is 28% of cells. The last ECO is a swap of single cells on the few paths left, so it needs a
fraction of a percent; the stages above keep to well under 5% so that room stays.

Faster cells cost hold at the fast corner and leakage at the slow corner. Hold repair runs after every
swap stage: after the clock tree and at global route in the flow, and in the ECO round, which adds a delay
cell at every endpoint under 10 ps of hold in either mode before its Vt swap. ``grade1g/leakage.tcl`` sums
the standard-cell leakage by Vt at the slow and fast corners.
