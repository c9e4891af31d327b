.. =============================================================================
.. synth-1.rst
.. First full-size synthesis and the lane count
.. =============================================================================

=======================================
synth-1: first synthesis, lane count
=======================================

The whole RTL was synthesized at the slow corner with RVT, LVT and SLVT cells,
registers kept and clock gates kept (``make synth`` at commit c147410). With
three lanes the netlist has 77,508 cells, the count nearest to the planned
84,000 of the three settings, so ``LANES`` stays 3. A scratch run with two
lanes gave 57,663 cells. One lane was not synthesized, because it can only be
smaller still.

The counts by unit are these.

=================  =========  ================
Unit               Cells      Plan's estimate
=================  =========  ================
Lane 0, 1, 2       19,692     21,000
                   19,393
                   19,749
Reciprocal 0, 1    2,275      4,000
                   2,182
Result             4,262      3,000
Issue              2,645      1,500
Transform cache    2,341      1,500
Saved-ray store    1,758      300
Registers          1,329      1,800
Intake             432        5,000
Top level          1,450      \-
Total              77,508     84,000
=================  =========  ================

Of 11,865 flip-flops, 11,756 (99.1%) sit behind clock gates, against the
specification's 92%. SLVT cells are 4.4% of the total, against a limit of 28%.

The synthesis tool's slack estimate was -230.8 ps before any repair, so it is
not a judgement of the design. The placed run (place-1) is the first figure
that counts.
