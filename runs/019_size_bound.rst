Size check bound
================

The specification's Size section sets the cell ceiling at twice the planned 26,000 cells, 52,000. The
sign-off size check allows 1.5 times the limits' ``cells`` setting, so both limits files now set
``cells = 34667``, a bound of 52,000 synthesized logic cells (buffers and ties aside).

Each configuration that includes the limits was judged with ``signoff run CONFIG --only lock,size -v`` on
the synthesis of its own sources (``make synth``, ``eco1-synth``, ``grade1g-synth``, ``eco2-synth``,
``r2-synth`` and ``r21-synth``). Every run printed LOCK PASS and PASS on ``size``, with
this line for release 1.0::

    pass cells: 23597 cells (at most 52000), buffers and ties aside; 34667 planned

=========================== ========= =========== ================ ============
Configuration               Release   Logic cells All cells        Size check
=========================== ========= =========== ================ ============
nadir_emt                   1.0       23,597      25,813           pass
nadir_emt_eco1              1.1       23,785      26,033           pass
nadir_emt_1ghz              1.2       23,785      26,033           pass
nadir_emt_eco2              1.3       23,686      25,903           pass
nadir_emt_eco2_900          1.3       23,686      25,903           pass
nadir_emt_r2                2.0       25,319      27,709           pass
nadir_emt_r2_900            2.0       25,319      27,709           pass
nadir_emt_r21               2.1       25,319      27,709           pass
nadir_emt_r21_900           2.1       25,319      27,709           pass
=========================== ========= =========== ================ ============

The largest netlist, release 2.0's, uses 49% of the bound. Only the size and lock checks ran here, and the
other checks of each level were not run again for this change.
