================
Synthesis runs
================

First synthesis of the full RTL
===============================

We synthesized ``trc_chip`` with ``make synth``: ORFS through Yosys with the slang frontend, flat, ABC's
area script, mapped against the slow corner (1.08 V, 125 C) at 8,695 ps, on 8 threads. The run took
77 s.

::

   50594 3.48E+06 cells
       5 7.51E+05   RM_IHPSG13_1P_512x64_c2_bm_bist
       4 6.03E+05   RM_IHPSG13_2P_512x32_c2_bm_bist
   11894 5.83E+05   sg13g2_dfrbpq_1
    1194 3.68E+04   sg13g2_slgcp_1
    6415 4.66E+04   sg13g2_buf_1

=================================== ============ ============
Figure                              Cells        Area (um2)
=================================== ============ ============
Netlist, pads and macros included   50,594       3,477,694
Pads                                82           1,180,800
Macros                              9            1,353,113
ABC buffers (removed at floorplan)  8,148        66,272
Logic cells without buffers         42,423       877,418
Flops                               11,894       582,673
Clock gates                         1,194        36,829
=================================== ============ ============

The logic count is 37% above the 31,000-cell estimate. The flops alone are 11,894, where the plan counted
about 28,000 cells in all before the tree and repair. The cell limit of 62,000 holds. N_TRIG was 8.

Trigger comparators
===================

N_TRIG steers the count. We synthesized the same RTL with N_TRIG = 4 in a copy (same settings, 4 threads)::

   48169 3.44E+06 cells
   11506 5.64E+05   sg13g2_dfrbpq_1
    1178 3.63E+04   sg13g2_slgcp_1

====== =========== ============== ======= ===========
N_TRIG All cells   Logic cells    Flops   Clock gates
====== =========== ============== ======= ===========
8      50,662      42,423         11,894  1,194
4      48,169      40,612         11,506  1,178
====== =========== ============== ======= ===========

Each comparator costs about 450 logic cells, so no value in the accepted range reaches 31,000. We set N_TRIG
to 4, the nearest, and the specification's Size section says why the design stays about 9,600 cells over.

Before the RTL existed, the flow ran on a stand-in core with the same ports and macro names, which is not
kept. Its figures are not recorded here.
