======================
Timing repair runs
======================

Repair after the tree
=====================

``make repair`` reads ``build/flow/clock_tree.odb`` and writes ``build/flow/repair.odb`` and
``build/flow/reports/repair_timing.rpt``. The stage reads the SDC with ``::clock_tree_built`` set after the
parasitics are estimated, so port delays count from the registers' mean arrival. Both corners are loaded,
and the repair runs ``repair_design``, setup repair, the readout delay cells and hold repair with a margin
of 0.05 ns. It took 15 minutes on 8 threads, 9 of them in the readout delay loop, which estimates the whole
design's parasitics after each cell.

Readout output hold
-------------------

A first run without the readout step left the outputs short at the fast corner although hold repair
inserted 1,359 cells elsewhere::

   final |       2 |    1359 |            0 |    +1.5% |  -0.481 |  -4.043 | rd_data[7]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

OpenROAD places no cell between an output pad and its port. The stage now puts
``sg13g2_dlygate4sd3_1`` cells in front of each pad's input, one at a time, until the pad's input holds
with the margin. It placed 32 cells over 17 outputs. The outputs now hold by 0.05 to 0.26 ns at the fast
corner and keep 3.7 to 4.7 ns of setup slack at the slow one.

Scan inputs in func
-------------------

The same first run ended setup repair at -0.95 ns on the scan input of chain 11's first flop, from
probe_data[11] across the core. With one core period as the bound, a path that carries nothing in func
failed. The SDC now bounds these paths by 20 ns (see the scan stitching record).

Result
------

======================================== ================== ==================
Figure                                   Before repair      After repair
======================================== ================== ==================
Setup WNS, slow corner                   -1.03 ns           -0.11 ns
Setup TNS, slow corner                   -117.5 ns          -0.21 ns
Setup endpoints failing                  435                2
Hold WNS                                 -0.61 ns           +0.04 ns
Hold endpoints failing                   1,480              0
Readout output hold, worst               -0.48 ns           +0.05 ns (rd_data[4])
Hold and delay cells, share of area      -                  1.39% (20,405 um2)
Standard cells                           -                  67,389
======================================== ================== ==================

The worst setup paths end in ``u_core.u_dict.l2_state``, the lookup loop, as at placement.

What failed or went unchecked
-----------------------------

- The hold repair sees func only, where the scan inputs of the chain heads have no hold check. In shift,
  three chain heads failed hold, ``u_core.u_sigbank.g_stage[2].vector_register[2]`` by 0.24 ns and
  ``u_core.u_dict.u_state.g_set[509].fresh[0]`` by 0.23 ns the worst. Setup in shift is met (+1.61 ns). The shift-hold stage below repairs them.
- The hold share counts cells whose name starts with ``hold`` against 1,470,361 um2 of standard cells. The
  stage's own line printed 1.09%, since its total then also counted the pad ring's filler and corner
  cells. The stage now counts core cells only. The repair log reports only 5 hold buffers for an area
  growth of 0.7%, so the count was not cross-checked by cell type.
- Two setup endpoints in the lookup loop stay 0.11 ns short.

Shift hold
==========

``make shift-hold`` reads ``build/flow/repair.odb`` with the shift constraints, in a session of its own,
since the SDC's reference pins cannot be read twice in one session, and writes
``build/flow/shift_hold.odb``. Hold repair inserted 3 cells in 2 minutes::

   [INFO RSZ-0046] Found 3 endpoints with hold violations.
       final |       0 |       3 |            0 |    +0.0% |   0.050 |   0.000 | u_core.u_dict.u_state.g_set[169].kept[2]$_DFF_PN0_/SCD

Shift now holds by 0.05 ns and keeps 1.61 ns of setup slack. Func was not timed again after this stage.

repair-2 and shift-2, on the cts-8 tree
=======================================

The same stages ran on the cts-8 tree (N_TRIG 4, 646 gate clones). Setup repair left 21 endpoints, all
clock-gate enables, most of them on clones, whose enable wires now reach the groups' centroids and whose
clock inputs moved up the tree::

   final |  1 |  50 |  15 |  0 |  20 | +0.0% | -0.140 | -0.2 | -1.1 | 21 | clock_gate_clone_497/GATE

Hold repair in func added 501 buffers and the readout outputs took their delay cells as before; hold and
delay cells are 9,128 of 1,461,577 um2 (0.62%), against 1.39% on the old tree, since the tree is better
balanced. The shift-hold stage found nothing left under its 0.05 ns margin.

- The readout output loop runs a full parasitic estimate after each delay cell, so it takes most of the
  stage's 25 minutes. An incremental update would serve.
