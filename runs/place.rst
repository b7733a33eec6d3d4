=================
Placement runs
=================

Full RTL placed with ideal clocks
=================================

``make place`` runs global placement (timing driven, target density 0.60) and then design repair, setup
repair and detailed placement, and writes the slow-corner report ``build/flow/reports/place_timing.rpt``.
On 8 threads global placement took about 4 minutes and the rest about 2.5 minutes. Clocks are ideal, so
hold figures are only a guide.

Setup repair after placement
----------------------------

Without setup repair the slow corner failed at 5,630 endpoints, 5,601 of them in the dictionary's state
flops, all behind one path from the L2 bypass registers through the compare and the state update::

   wns max -1.84
   tns max -3489.44

``repair_timing -setup`` after ``repair_design`` fixes the shared path with a few dozen cells, and is now
part of the stage. In the latest run::

      0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.908 |      -92.8 |    -3864.5 |   5375
   final |       0 |      34 |        8 |      0 |     8 |    +0.0% |   -0.155 |       -0.6 |       -0.6 |      4

test_mode slew
--------------

The electrical report showed 12 cells on ``test_mode_core`` with a 6.8 ns input slew against 2.51 ns. The
case analysis on test_mode hides the net from ``repair_design``. The stage now lifts the case analysis
around ``repair_design``.

Result
------

======================================== =============
Figure                                   Value
======================================== =============
Placed standard cells                    57,314
Utilization                              52.09%
Setup WNS, slow corner                   -0.16 ns
Setup TNS, slow corner                   -0.60 ns
Worst setup path                         u_core.u_sigbank.stage_valid[2] to u_core.u_dict.l2_state[8]
Worst clock gate enable                  -0.02 ns (u_dict state fresh gate)
Probe input, worst setup                 +2.51 ns (probe_data[31])
Readout output, worst setup              +4.22 ns (rd_data[1])
Crossing bounds, worst                   +6.26 ns of 8.695 (probe FIFO word to f_vector)
Hold, fast corner, worst                 -0.40 ns (rd_valid output)
Hold, SRAM data in, fast corner          -0.27 ns (trace bank 0 A_DIN)
======================================== =============

The worst setup paths end in ``l2_state``, the set's valid, fresh and PLRU bits pre-read through a 512:1
multiplexer in L1, which is the lookup loop that the plan names as a risk. The output hold misses are the
expected DR-10 shortfall of 0.33 to 0.40 ns, which the hold repair after the tree must cover. Nothing after
placement ran: no tree, no hold repair, no routing.

The early sign-off run on ``build/flow/place.odb`` passed lock, sdc, constrained and exceptions in both
modes (SIGNOFF PARTIAL) in 90 s. It notes 23,788 scan pins with no driver, since the chains are not
stitched yet.

Worst paths by group
====================

``flow/report_groups.tcl`` reads ``place.odb`` of run place-2 with placement parasitics at the slow corner,
ideal clocks, and reports the worst setup path into each group of the plan
(``build/flow/reports/place_groups.rpt``)::

   read_capture   slack   0.817  u_core.u_dict.u_dict_way3.u_macro/A_DOUT[21] -> u_core.u_dict.rdata_q[117]$_DFF_PN0_/D
   dict_write     slack   1.587  u_core.u_dict.byp0_write$_DFF_PN0_/Q -> u_core.u_dict.u_dict_way2.u_macro/B_MEN
   state_preread  slack  -0.158  u_core.u_sigbank.stage_valid[2]$_DFF_PN0_/Q -> u_core.u_dict.l2_state[8]$_DFF_PN0_/D
   decision_loop  slack   2.448  u_core.u_dict.byp0_write$_DFF_PN0_/Q -> u_core.u_dict.byp0_write$_DFF_PN0_/D
   packer         slack   1.218  u_core.u_packer.g_bank[2].u_ram.u_macro/A_DOUT[16] -> u_core.u_packer.g_bank[2].read_q[16]$_DFF_P_/D
   store_write    slack   0.409  u_core.u_readout.u_fifo.u_read_pointer_sync.q[2]$_DFF_PN0_/Q -> u_core.u_packer.g_bank[3].u_ram.u_macro/A_MEN
   probe_pads     slack   2.505  probe_data[31] -> u_core.u_probe_rx.input_data[31]$_DFF_P_/D
   readout_pads   slack   4.218  u_core.u_readout.u_fifo.rd_data[1]$_DFF_PN0_/Q -> rd_data[1]

- The state pre-read is the only group that misses. Its start point is the L1 valid flag, which flat
  synthesis merged with an equal register of the signature bank's delay line, so the name is the bank's.
  The 512-way multiplexer of the valid, fresh and PLRU bits lies behind it.
- Read capture has 0.82 ns with the macro read at 6.4 to 6.7 ns. The dict_read offset (macro clock early)
  adds to it one for one.
- The dictionary write enables have 1.59 ns, which bounds how early the dict_write offset can move the B
  clock.
- The store write path is the drain read request, which is combinational from the readout FIFO's
  synchronized read pointer to the macro enable. It has 0.41 ns, so the store offset must stay small or the
  request must be registered.

N_TRIG 4
========

With N_TRIG = 4 the same stages give 55,070 placed standard cells (8,162 buffers, 6,216 tie cells) over
1,127,597 um2, a utilization of 51.15%, inside the check's one point of 52%. Slack at the slow corner with
ideal clocks is -0.06 ns (TNS -0.09 ns); the worst path is again the state pre-read, now from the drain's
valid-bit index, which shares the pre-read multiplexer::

   read_capture   slack   0.943  u_core.u_dict.u_dict_way2.u_macro/A_DOUT[25] -> u_core.u_dict.rdata_q[89]$_DFF_PN0_/D
   dict_write     slack   0.540  u_core.u_dict.byp0_write$_DFF_PN0_/Q -> u_core.u_dict.u_dict_way0.u_macro/B_MEN
   state_preread  slack  -0.062  u_core.u_readout.payload_index[3]$_DFFE_PN0P_/Q -> u_core.u_dict.l2_state[10]$_DFF_PN0_/D
   store_write    slack   1.300  u_core.u_readout.u_fifo.u_read_pointer_sync.q[4]$_DFF_PN0_/Q -> u_core.u_packer.g_bank[3].u_ram.u_macro/A_MEN

The first run of the floorplan check on this database failed on four scan flops that setup repair had
upsized to sg13g2_sdfrbpq_2. They are still scan flops, so the check now accepts the whole family.
