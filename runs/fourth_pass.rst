==================
Fourth full pass
==================

The fourth pass took the mended RTL (commit ``27789c8``, five faults of release 1.3) from synthesis to a
routed and repaired database on a new machine, with an empty build folder and 12 flow threads. Every
stage is the make flow's, and the post-route repairs ran pass by pass as the recipe of ``mk/flow.mk`` runs
them, so that each pass could be judged before the next was written.

What changed
============

The RTL change is small in cells and touches the probe receiver, the parser, the registers and the
trigger unit:

- ``trc_probe_rx`` writes a beat into the probe FIFO only once the core domain is out of reset, through a
  two-flop synchronizer of ``core_rst_n`` in probe_clk, and keeps a packet whose header was dropped out of
  the FIFO to its end.
- ``trc_probe_parser`` holds discarded packets' errors and carries them in the next header pushed (its
  ignored bits 23:16), so that they count in packet order. ``trc_regs`` steps PACKET_ERROR_COUNT by the
  number carried.
- ``trc_trigger`` reports an ignored ARM in the cycle of the state decision, and VECTOR_COUNT wraps with a
  flag that keeps the PRE_COUNT rule true past 2^32 vectors.
- The F-to-TOK assertion of ``trc_core`` keeps its history in registers that reset clears. Synthesis
  removes them with the assertion.

Synthesis gave 59,166 cells with buffers, pads and macros, against 59,456 for the frozen RTL. The
crossing of the new synchronizer falls under the existing bound from core_clk to probe_clk registers, whose
reason in the SDC now names it.

Stage figures
=============

Slack in ns at the slow corner for setup and the fast corner for hold, from the flow's own extraction at
the start of the next pass (sign-off's on the final database), with the target check's misses.

========== ========== ========= ========== =====================================================
Run        Setup      TNS       Hold       Note
========== ========== ========= ========== =====================================================
route-6    +0.365     0         -0.003     detailed route 0 violations, antennas repaired
eco-10     -0.802     -48.93    -0.005     first repair; store fast +0.009 (bank0), skew 0.579
eco-11     -0.181     -2.31     +0.002     second repair; offsets all inside their windows
eco-12     +0.078     0         -0.012     third repair
eco-13     +0.101     0         +0.027     fourth repair; core_clk skew 0.731 at slow
eco-14     +0.101     0         +0.007     fifth repair, one level up; fanout 9 on clkbuf_2_2_0
eco-15     +0.101     0         +0.011     fifth repair again, walk up the tree; final database
========== ========== ========= ========== =====================================================

The routed design before repair was better than route-5's (+0.365 against +0.243 ns of setup), and the
store column's two far pins, bank3 and the signature RAM, came out 0.48 ns early at slow as they did on
route-5. The first repair set them with one delay cell each, as before.

First repair: the antenna round's short
=======================================

The first repair's second routing round ended clean, but its antenna repair then left one short that the
router kept through every iteration::

   violation type: Short
   	srcs: net:net42475 net:net43463
   	bbox = (1548.3800, 2133.4950) - (1548.5300, 2134.1650) on Layer Metal2
   Error: eco_route.tcl, 138 antenna round 1 left 2 router violations

An antenna round routed all nets at once and stopped the run on any violation. It now passes what it
leaves to the next round as that round's violations (``flow/eco_route.tcl``), which frees the nets around
them. The third round then routed clean, its antenna repair moved cells and left 39 nets without wires, the
fourth routed those with 8 clock-net shorts on Metal2, and the fifth ended clean. Five rounds were the old
limit, so a repair may now take eight; a round that does not lower the count still stops the run.

Setup after the first repair
============================

The first repair read +0.368 ns of setup on its estimate and came out at -0.802 ns once routed. The worst
path, from ``u_core.u_dict.l2_vector[28]`` to a fresh bit of dictionary set 138, ran through a delay cell
that the repair's hold step had put on the flop's output for a scan input, where it also drove the
functional fanout::

   2    0.014    0.118    0.663    3.767 ^ hold43216/X (sg13g2_dlygate4sd3_1)
   9    0.175    0.561    0.475    4.400 ^ fanout44060/X (sg13g2_buf_2)
   8    0.187    0.601    0.708    5.109 ^ fanout44059/X (sg13g2_buf_2)

``hold43216`` drove ``place39169``, the head of the functional tree, and the SCD pin of
``u_core.u_regs.g_buffer[12].buffer_register[12]``, the next flop of the chain. The second and third
repairs mended the rest of the path by sizing but could not remove the cell (-0.181, then +0.078 ns), and
the third left a hold miss of 12 ps. The fourth repair therefore hangs the functional loads of every delay
cell that also serves a scan input back on the cell's input net (``flow/eco.tcl``, SCAN HOLD DELAY CELLS)
before it repairs hold again. It found five such cells::

   hold43216 keeps its scan input, 1 functional loads moved to u_core.u_dict.l2_vector\[28\]
   hold43241 keeps its scan input, 1 functional loads moved to u_core.u_dict.l0_set\[2\]
   hold43883 keeps its scan input, 1 functional loads moved to u_core.u_packer.g_bank\[0\].address_q\[6\]

and ended at +0.101 ns of setup and +0.027 ns of hold.

core_clk skew after the fourth repair
=====================================

Our target check on the fourth repair's database missed one target::

   skew core_clk slow         0.731 ns (2.367 to 3.098, 10229 registers) 0.6 ns                       FAIL

Only the four ``u_core.u_regs.trigger_enable`` registers lay above 2.923 ns. Their clock passed
``clock_sharpen_044331``, a buffer that the third repair's clock pin slew step had put in front of the
trigger_enable clock gate on ``clknet_3_4_0``. That net's slew had risen when the second repair hung
bank1 and bank2 A_CLK on it directly (0.356 pF on its buf_16, 0.22 ns of slew at the buffer's input), and
the buffer added 0.249 ns::

   8    0.356    0.140    0.209   10.927 ^ clkbuf_3_4_0_core_clk_core_regs/X (sg13g2_buf_16)
   1    0.007    0.037    0.249   11.176 ^ clock_sharpen_044331/X (sg13g2_buf_8)
   1    0.019    0.138    0.201   11.377 ^ u_core.u_regs.u_trigger_enable_gate.u_gate/GCLK (sg13g2_slgcp_1)

A fifth repair first fed that buffer from ``clknet_2_2_0``, one level up the tree. The target check then
met every target (eco-14)::

   skew core_clk slow         0.544 ns (2.367 to 2.911, 10229 registers) 0.6 ns                       PASS
   offset store fast          -0.099 to -0.055 ns                      -0.15 ns within 150 ps       PASS

``clknet_2_2_0`` already drove eight pins, though, and the buffer made nine, over the Liberty fanout limit
of 8 that sign-off holds, and the whole sign-off run failed on it (section Sign-off). The step now walks up
the tree to the first net with fewer than eight loads (``flow/eco.tcl``, LATE CLOCK GATE). On this tree
that is ``clknet_1_1_0``, which had two::

   clock_sharpen_044331 in front of u_core.u_regs.u_trigger_enable_gate.u_gate now fed from clknet_1_1_0_core_clk_core_regs

The fifth repair was run again from the fourth's database with the recipe's commands on 12 threads
(eco-15). It routed clean in two rounds and read +0.101 ns of setup and +0.011 ns of hold on the flow's
extraction, the same as eco-14. A trial of the same step on a 4-thread copy had given the same slack and a
core_clk skew of 0.539 ns at slow.

The old fourth repair
=====================

The fourth repair of release 1.3 gave way1 and way3 A_CLK a clock branch of their own from
``clknet_2_0_0``, a step written for eco-9's tree. On this database those pins came out inside their
window from the first repair on, so the step is not in the build. It is kept as
``flow/eco_dictionary_read_branch.tcl``, the section of ``flow/eco.tcl`` as it ran at commit ``eaf6f74``.

Sign-off
========

``make signoff`` at ``82dbc0b`` on eco-14 first failed crossings on the new synchronizer, which had no
``[[crossing]]`` entry::

   fail unlisted/func: 1 crossings with no [[crossing]] entry: u_core_reset_sync.second_stage (core_clk)
   to u_core.u_probe_rx.u_core_ready_sync.sync_stage1 (probe_clk)

That run was stopped, the crossing listed as a synchronizer with its reason, ``signoff run --only
crossings`` passed 8 of 8, and the whole run was started again. It ended::

   SIGNOFF FAIL trc_chip (not signed off): 28 passed; failed: electrical; not applicable: frozen,
   rebuilt, levels, faults, record
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_2_2_0_core_clk_core_regs/X 9 (at most 8)

With the walk up the tree in the fifth repair (eco-15), ``make signoff`` at ``b1be7b6`` ended::

   PASS  electrical   19 of 19 items passed, 240 s
   PASS  slack        39 of 39 items passed, 249 s
   SIGNOFF PASS trc_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Our own checks passed in the same run, and every fault target failed its check as it must. Mutants were
30 of 30, and 19 of 20 in control logic with 109 left, the former 108.

The release run on the same build, with the record of that run committed, ended::

   SIGNOFF PASS trc_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

============================== ====================== ====================== ======================
Figure                         eco-9 (release 1.3)    eco-14                 eco-15
============================== ====================== ====================== ======================
Sign-off verdict               SIGNOFF PASS           SIGNOFF FAIL (fanout)  SIGNOFF PASS
Setup, func, slow (ns)         +0.262                 +0.101                 +0.101
Hold, func, fast (ns)          +0.033                 +0.011                 +0.011
Hold, worst of both modes (ns) +0.033                 +0.007 (shift, slow)   +0.007 (shift, slow)
core_clk skew, slow (ns)       0.566                  0.544                  0.539
Offset pins in their window    13 of 13               13 of 13               13 of 13
Utilization, sign-off          52.49%                 52.42%                 52.42%
Power on the workload (mW)     61.93                  61.27                  61.27
IR drop VDD / VSS              0.40% / 0.35%          0.39% / 0.36%          0.39% / 0.36%
============================== ====================== ====================== ======================

What was not run
================

- ``make signoff`` ran on the first build's folder, with the GDS made anew, and not from a clean checkout.
- A second build from a clean checkout of ``b1be7b6`` repeated every stage byte for byte up to
  ``antenna.odb``, and its first post-route repair then retapped way3's A_CLK pin buffer onto
  ``clknet_3_1_0`` where the first build had chosen ``clknet_5_8_0``::

     < dict_read  way3      retapped slow -0.241 fast -0.126 on clknet_5_8_0_core_clk_core_regs, sg13g2_buf_8
     > dict_read  way3      retapped slow -0.162 fast -0.123 on clknet_3_1_0_core_clk_core_regs, sg13g2_buf_8

  Its extracted setup after the repair was -0.808 ns against -0.802. The extractions it started from
  differ only in their date line. The macro clock pin step orders its candidate nets by ``lsort -unique``
  on their handles, which follows memory addresses. The first repair alone (``flow/eco.tcl`` with
  ``ECO_START=antenna`` and a scratch ``FLOW_BUILD`` on the first build's ``antenna.odb``, 8 threads)
  chose ``clknet_5_8_0`` in two runs from the first build's checkout and ``clknet_3_1_0`` in one run from
  the clean checkout's folder. The choice thus follows the checkout's path through the memory layout, and a
  trial's outcome must depend on the trials before it. We have not traced how. ``make`` does not rebuild
  eco-15 exactly from another folder.
- The clean checkout then ran ``make signoff`` through to the end (eco-16). It ended ``SIGNOFF PASS
  trc_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record`` with every own check
  passing; lock had no locked limits beside that folder, and passed 2 of 2 when run alone with them.
  eco-16 read +0.069 ns of setup, +0.007 ns of hold and 0.588 ns of core_clk skew at slow. No hand-off
  views, offset tables or release run were made of it.
