=================
Scan stitching
=================

Chains by location after placement
==================================

``make stitch`` reads ``build/flow/place.odb``, stitches the 11,894 scan flops into twelve chains with
``flow/stitch.tcl``, repairs the new nets and writes ``build/flow/stitch.odb``. ``flow/check_scan.tcl`` then
traces every chain from its output mux back to its probe_data pad. The stage took 2 minutes on 8 threads.

How the chains are built
------------------------

- Each scan flop is given its clock with ``all_registers -clock``. No flop belongs to two clocks, so no
  chain changes clock and no lockup latch is needed.
- A synchronizer's first stage is always followed by its own second stage, which its output already
  drives. No chain can then end on a first stage, and a first stage feeds no other flop. The 25 pairs are
  the four pointer synchronizers of the two FIFOs and the three reset synchronizers.
- The flops of a domain are ordered along horizontal bands of 20 um, in alternating directions, and the
  order is cut into chains of equal length from the south up.
- The scan enable of every flop joins ``scan_en_core``, and ``repair_design`` buffers it.

======= ========= ======= ===================== ====================
Chain   Clock     Flops   Scan input            Scan output
======= ========= ======= ===================== ====================
0 to 8  core_clk  1,178   probe_data[0] to [8]  rd_data[0] to [8]
9       probe_clk 625     probe_data[9]         rd_data[9]
10      probe_clk 624     probe_data[10]        rd_data[10]
11      rd_clk    43      probe_data[11]        rd_data[11]
======= ========= ======= ===================== ====================

The test-mode output mux
------------------------

The core's ``scan_out`` is a constant in the RTL, so synthesis folded
``test_mode_core ? scan_out : rd_data_core`` into an ``sg13g2_nor2b`` for each of the twelve bits. The stage
checks that each rd_data_pad[k] is driven by such a NOR with rd_data_core[k] on B_N, and replaces it in
place by an ``sg13g2_mux2_1`` named ``scan_output_mux_k`` whose A1 is the chain's last flop. The RTL still
shows the mux with a constant input, so the netlist differs from the RTL here until the core drives
``scan_out`` from a port of its own that synthesis keeps. This is open.

Constraints
-----------

The first flop of chains 0 to 8 and 11 takes probe_data[k], which the SDC times against probe_clk, on its
scan input. In func that is a crossing into core_clk or rd_clk with the 8.695 and 10 ns periods aligned
at their closest edges, and the placed report showed it at -7.94 ns. In func scan_en holds the flop on its
functional input, so the SDC now bounds these paths with ``set_max_delay -ignore_clock_latency`` and
removes their hold check, as for the other crossings. The bound is 20 ns, the longest functional period.
With one core period, the heads of chain 11 and of some core chains, which lie across the core from
their pads, stayed 0.95 ns short after the tree although the path carries nothing in func. In
shift all clocks run at 40 ns in phase and the paths are timed as they are.

``signoff run signoff/trc_chip.toml --early build/flow/stitch.odb`` passed lock, constrained, exceptions
and sdc in both modes with either bound (SIGNOFF PARTIAL, about 125 s)::

   PASS  constrained  19 of 19 items passed, 129 s
   PASS  exceptions   3 of 3 items passed, 129 s
   PASS  sdc          22 of 22 items passed, 130 s

Result
------

======================================== ================== ==================
Figure                                   Placement          Stitched
======================================== ================== ==================
Scan flops in chains                     0                  11,894
Nets repaired by repair_design           -                  86
Buffers added                            -                  2,246
Largest displacement in legalisation     -                  150 um
======================================== ================== ==================

The check passes again on ``build/flow/shift_hold.odb``, through the repair buffers, hold cells and
readout delay cells. It fails on a database with one chain cut after 501 flops and chain 11 taking a core_clk flop
(``make scan-check-fault``), with four failures. What stays unchecked: no shift simulation has run on the
stitched netlist, and the chain order is not yet written into the specification.
