=====================
Global route runs
=====================

Global route on Metal1 to Metal5
================================

``make global-route`` reads the repaired database and writes ``build/flow/global_route.odb``, the guides
and ``build/flow/reports/global_route_timing.rpt``. Signals and clocks route on Metal1 to Metal5 with a
capacity adjustment of 0.3, on the cell-grid tracks that the floorplan makes. Antennas are repaired with
``sg13g2_antennanp`` and checked by ``check_antennas``.

First run, from repair.odb
--------------------------

Routing took 57 s and left no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal1          628604         40627            6.46%             0 /  0 /  0
   Metal2          907583        240460           26.49%             0 /  0 /  0
   Metal3         1113955        255312           22.92%             0 /  0 /  0
   Metal4          911225         74937            8.22%             0 /  0 /  0
   Metal5         1114312         46627            4.18%             0 /  0 /  0
   Total          4675679        657963           14.07%             0 /  0 /  0

The antenna repair found 299 violations and cleared them in four rounds, with 315 jumpers on 217 nets and
one diode. Timing with the routes' parasitics was far from placement's estimate::

   wns max -1.40
   tns max -1823.93
   worst slack min -0.93

The worst setup path runs from ``u_core.u_readout.align_source[1]`` to ``emit_data[15]``: an inv_1 and a
nand3b_1 on long routed nets take 2.6 and 2.0 ns. The worst hold miss is the data input of trace bank 3
(A_DIN[53]) at the fast corner, behind the store branch's early clock.

Second run, with repair on the routes
-------------------------------------

The stage now repairs again between ``global_route -start_incremental`` and ``-end_incremental``, with the
routes' parasitics. Setup repair cut the misses from 3,884 endpoints to 15::

   0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.158 |      -22.0 |    -1825.4 |   3884 | u_core.u_dict.u_state.g_set\[19\].u_fresh_gate.u_gate/GATE
   final |       1 |      41 |       15 |      0 |    10 |    +0.0% |   -0.531 |       -5.9 |       -2.2 |     15 | u_core.u_trigger.u_post_loaded_gate.u_gate/GATE

The 15 that remain are clock-gate enables. The clock tree stage moved those gates up the tree to bring
their registers back to the mean, and so gave their enables less time.

Hold repair started at -0.93 ns on 720 endpoints. It legalised the placement after every few cells and
had added about 300 cells when the run's 50-minute limit stopped it, so the second run wrote no database.
``build/flow/global_route.odb`` is the first run's. The second run read ``repair.odb``, since
``shift_hold.odb`` came later, and the stage now reads ``shift_hold.odb``.

What failed or went unchecked
-----------------------------

- Hold repair on the routes' parasitics is too slow as written. Running it once before
  ``-start_incremental``, or with a hold margin and a cap on the passes, is the next thing to try.
- Timing at global route is not met, so detailed routing, fill and the GDS were not started. The
  ``route`` target and ``flow/route.tcl`` exist but have not run.
- The SRAMs' LEF has no antenna values, so ``check_antennas`` cannot see nets into the macros. Antenna
  cells beside the macro pins were not placed.
- The shift constraints were not timed at global route.

Third run, N_TRIG 4, reduced capacity on Metal2 and Metal3
==========================================================

The stage now routes signals and clocks on Metal2 to Metal5, with Metal1 for pin access only, and holds
capacity back where pins crowd, so that detailed routing converges sooner. With adjustments of 0.65,
0.5, 0.15 and 0.15 on Metal2 to Metal5 the router ran all 50 extra iterations and stopped::

   Metal2          454346        142864           31.44%             0 /  0 /  0
   Metal3          813323        229562           28.23%             1 /  0 /  4
   Metal5         1402938        106280            7.58%             1 /  0 /  6
   [ERROR GRT-0116] Global routing finished with congestion.

The ten overflows sit at the two ends of the channel between trace banks 1 and 2 (x = 1,598 and
2,354 um, y = 1,872 to 1,966 um), where the bank's data nets leave the channel. Horizontal routes leave it
only on Metal3 and Metal5 there, since the macros block the lower layers and the macro grid's Metal5
stripes take part of Metal5. The stage now keeps 0.3 on Metal3 and 0.05 on Metal5, and 0.5 on Metal2.
