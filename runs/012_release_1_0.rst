Release 1.0
===========

Release 1.0 is commit 01662ce. It carries the layout of ``signoff_r4`` unchanged, and adds the measured
MBIST run time, the move step search in ``make model`` and timing models whose input margins include the
constraints' derates. None of these changes is an input of a layout stage.

Sign-off of the release commit
------------------------------

``signoff_r5`` is ``make signoff`` (8 threads) in a clean clone of 01662ce, on the build folder of
``signoff_r4``. The hand-off views had been written again in that folder by the new view writer, with
scripts equal to the commit's. Every content key matched the clone, so no stage ran again, and the run
consisted of the sign-off command, the own checks, the IR hand-off and the four-state check::

    check-power-sources: signoff/nadir_emt.power.toml matches the grid
    SIGNOFF PASS nadir_emt: 30 passed; not applicable: frozen, antenna, levels, faults
    liberty_ports: PASS, 572 port checks compared, every budgeted port has its arcs; table in build/checks/liberty_ports
    own-checks: PASS
    XCHECK PASS
    make signoff exit 0 after 1309 s

The figures equal those of ``signoff_r4`` to the last digit (setup +31.9 ps at SS, hold +9.5 ps at FF, power
37.13 mW, cell area 4,413.2 um2, IR at 1.25 times peak 10.47 mV on VDD and 11.88 mV on VSS), and the record
check passed against ``runs/signoff.csv``. The bench's mbist run, which now drives lookups in every cycle of
its planted-fault starts, passed in bench, gatesim, coverage and mutants.

Release bars
------------

``release_1_0`` is the release run on the same checkout and layout, with an output folder of its own::

    signoff run signoff/nadir_emt.toml --release -j 8 --out build/signoff_release_1_0

It gave SIGNOFF PASS in 1,086 s, with every check of the full run and the same figures, and report.json
records the run as a release with nothing left out::

    PASS  mutants      2 of 2 items passed, 1080 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS nadir_emt: 30 passed; not applicable: frozen, antenna, levels, faults

Timing models
-------------

The new Liberty views move the input arcs only. Against sign-off's port slack (own check ``liberty-ports``
in ``signoff_r5``) the model now reads, as model slack less sign-off slack:

=================== ========== ========================== ==========================
Interface           Check      Views of signoff_r4        Views of release 1.0
=================== ========== ========================== ==========================
Key in              setup, SS  -7.5 to +2.0 ps            -28.2 to -19.7 ps
Key in              hold, FF   +44.7 to +49.5 ps          +31.6 to +35.4 ps
Command in          setup, SS  -8.8 to -0.3 ps            -28.3 to -25.0 ps
Command in          hold, FF   +46.9 to +50.9 ps          +34.1 to +35.5 ps
Ring in             hold, FF   +25.9 to +28.4 ps          +14.6 to +15.7 ps
Ring in             setup, SS  +46.4 to +47.7 ps          +23.9 to +26.7 ps
=================== ========== ========================== ==========================

A negative figure is a model on the safe side. The rest of each difference is the own check's reference, the mean arrival of the port's reference
register, where sign-off takes the early arrival for hold. The integration notes give the parts of each
difference and the margin to hold back when timing from the views.

What was not run
----------------

The layout was not built again from an empty build folder for this release. ``signoff_r4`` built it that
way from 87104fd, and no stage input has changed since.
