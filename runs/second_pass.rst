==================
Second full pass
==================

The second pass took the frozen RTL (commit ``d296596``, one clock gate per dictionary set) through the
whole flow on the outline fixed at freeze, with the scripts of commit ``1d8cccb``. It reached a detailed
route with antenna repair (``build/flow/antenna.odb``). The post-route repair stage was developed beside
it on the first pass's database and then run on this one.

What changed
============

- One clock gate per dictionary set: 47,623 logic cells and 666 clock gates at synthesis, against 40,612
  and 1,178. The tree stage clones each gate down to groups of eight registers, so 1,158 clones were added.
- The core is 2,100 x 2,646 um (700 rows) and the die 2,860 x 3,402 um, sized from the first pass's growth
  between placement and route (specification, Floorplan). Placement fills 45.60% of it.
- Offsets fixed from the first pass: dict_read -0.15, dict_write -0.10 and store -0.15 ns, with slow-corner
  aims of -0.20, -0.14 and -0.20 ns. probe_clk's 65 ungated registers, 0.34 ns before the gated mean, get
  the same delay step as core_clk's.
- Estimates and the flow's own extraction now follow sign-off: capacitance 1.12 times nominal at slow and
  0.88 times at fast, and the technology LEF's cut resistance (20 ohm a cut on Via1 to Via4, where the
  platform's estimate takes 2 ohm).

Clocks were ideal after the tree
================================

While we built the repair stage we found that, since the port budgets moved from
``at_mean_arrival`` to the clock pin (commit ``07d8b0f``), no stage after the tree set propagated clocks:
the helper had done it as a side effect. The first pass was timed with its older SDC and was not
affected, but any later stage would have repaired against ideal clocks. The SDC now propagates every clock
once the flow sets ``clock_tree_built``. On the first pass's database the worst setup path read +0.08 ns
with ideal clocks and -0.39 ns propagated.

The same investigation settled the gap between the flow and sign-off. Sign-off extracts once with the
kit's rules and writes each corner's SPEF with a capacitance unit of 1.12 pF (slow) or 0.88 pF (fast)::

   *C_UNIT 1.12 PF

With that scaling and the LEF's cut resistance, our extraction of the first pass's database reads -1.003 ns
of setup (TNS -289.6 ns) where sign-off read -0.953 ns, against -0.39 ns before.

Stage figures
=============

Slack in ns at the slow corner for setup and the fast corner for hold, with the estimates of each stage.

============== ========== ========= ========== ============================================
Stage          Setup      TNS       Hold       Note
============== ========== ========= ========== ============================================
placement      -0.03      -0.08     -          ideal clocks, 1,180,737 um2
scan chains    -          -17.82    -          ideal clocks, scan inputs not yet repaired
clock tree     -0.909     -         -          before repair
repair         +0.002     0         +0.050     131 resized, 11 buffers, 774 hold buffers
shift hold     +0.11      -         +0.05      shift constraints
global route   -1.02      -         -0.17      routes' parasitics, before repair on them
global route   -0.37      -3.37     -0.02      after repair, overflow 0
============== ========== ========= ========== ============================================

The tree stage's own estimate of the clocks, before repair::

   core_clk  slow  sinks 10214  insertion 3.043 to 3.649 ns  mean 3.407  skew 0.606
   core_clk  fast  sinks 10214  insertion 1.563 to 1.993 ns  mean 1.770  skew 0.430
   probe_clk slow  sinks  1249  insertion 1.714 to 1.904 ns  mean 1.839  skew 0.190
   rd_clk    slow  sinks    43  insertion 1.308 to 1.622 ns  mean 1.361  skew 0.313
   dict_read  slow  plan  -0.15  offset -0.237 ns  pins -0.244 -0.234 -0.240 -0.230
   dict_read  fast  plan  -0.15  offset -0.071 ns  pins -0.038 -0.106 -0.036 -0.103
   dict_write slow  plan  -0.10  offset -0.204 ns  pins -0.181 -0.237 -0.207 -0.189
   dict_write fast  plan  -0.10  offset -0.045 ns  pins -0.000 -0.109 -0.024 -0.049
   store      slow  plan  -0.15  offset -0.211 ns  pins -0.117 -0.284 -0.286 -0.183 -0.185
   store      fast  plan  -0.15  offset -0.035 ns  pins -0.062 -0.066 -0.068 0.010 0.009

probe_clk skew fell from 0.52 to 0.19 ns with the ungated registers delayed. The estimate puts the
worst core_clk sink 3.65 ns from the pad, above the 3.5 ns limit; the first pass's extraction read
0.65 ns less than its estimate, so the routed figure decides.

The detailed route ended with 0 violations after its tenth iteration, and two antenna rounds (39, then 2
nets) each ended with 0.

Post-route repair
=================

``flow/eco.tcl`` reads the SPEF of both corners, repairs design rules, setup (0.1 ns margin) and hold,
legalizes the new and resized cells only, and routes again the nets whose cells changed. Its development
on the first pass's database found three tool traps:

- ``extract_parasitics`` drops the router's patches from the wires in memory. A detailed route later in
  the same session reported 705,400 violations (170,910 of them minimum area on Metal2). Extraction now
  runs in a session of its own (``flow/extract.tcl``).
- The router, started on a database, routes every net that has guides, over the wires it already has. The
  nets that keep their wires therefore lose their guides after the incremental global route.
- The router cannot read back its own off-grid access to macro pins (``DRT-1010 Unsupported
  non-orthogonal wire``, on the tie nets of the trace banks' bit-mask pins), so nets on macro pins are
  routed again.

On the first pass's database the repair took setup from -1.003 to -0.090 ns (estimated on the touched
nets) and hold from -0.080 to +0.032 ns with 65 resized cells, 107 buffers and 63 hold buffers. The
incremental route of 3,667 nets then fell from 7,452 violations to 206 within its first iterations and
stalled there, almost all shorts and spacing on Metal2, so the run was stopped. Nets that keep their wires
have no guides, so the router cannot move them out of the way of a new route; the nets beside each
violation need their guides back and their wires removed in a second round, which is not written yet.

Sign-off of the routed database
===============================

``signoff run`` on ``build/flow/antenna.odb`` (timing and layout checks, ``-j 4``) took 23 minutes. Our
extraction of the same database read the same worst setup path to the picosecond (-1.716 ns)::

   fail setup/func/slow_1p08V_125C: -1.7161 ns (at least 0), u_core.u_packer.output_bank[1]$_DFFE_PN0P_/Q
        to u_core.u_readout.emit_data[15]$_DFF_P_/D; 859 of 25430 endpoints miss, by 85.32 ns in all
   fail hold/func/fast_1p32V_m40C: -0.019279 ns (at least 0), u_core.u_dict.u_segment.vector_index[19]
        to u_core.u_dict.u_segment.g_slot[0].index[19]; 7 of 25395 endpoints miss
   fail slew/func/slow_1p08V_125C: 27 pins over; worst _81208_/B1 3.326 ns (at most 2.507)

The worst path crosses the die from the packer's output bank registers, beside the trace banks under the
north edge, to the readout registers near the east pads, through a flop driving 231 fF, an a21oi_1 driving
164 fF (2.09 ns of slew) and a buf_1 driving 267 fF. The global route's estimate had put setup at -0.37 ns.

============ ======= ==================================================================
Check        Result  Figure or first failing item
============ ======= ==================================================================
placement    pass    cell area 1,546,800 um2
macros       pass    11 of 11
grid         pass    11 of 11
antenna      pass    only the pending row, now removed
parasitics   pass    3 of 3 corners
corners      pass    12 of 12
clocks       pass    the first pass's rd_clk slew miss is gone
sdc          pass    port budgets at the clock pin
constrained  pass    19 of 19
exceptions   pass    16 exceptions
slack        fail    setup -1.72 ns, hold -0.019 ns (func and shift)
electrical   fail    27 slew and 32 capacitance misses at slow
routing      fail    the 58 pad ports on TopMetal2 (pending, limit misstates the requirement)
============ ======= ==================================================================

Our target check on the same database: utilization 52.15%, hold cells 0.97%, insertion 2.882 ns, probe_clk
skew 0.247 / 0.086 ns and rd_clk 0.180 / 0.038 ns (slow / fast) met; core_clk skew 0.657 ns at slow (0.305
at fast) and the offsets at the slow corner missed. Routed and extracted, the offset pins spread far
wider than the tree stage estimated (0.28 to 0.42 ns within a group at slow, against about 0.06 ns):

=========== ======= ==================== ====================
Group       Plan    Slow (ns)            Fast (ns)
=========== ======= ==================== ====================
dict_read   -0.15   -0.401 to -0.120     -0.152 to -0.019
dict_write  -0.10   -0.379 to -0.121     -0.141 to -0.020
store       -0.15   -0.370 to +0.052     -0.127 to +0.044
=========== ======= ==================== ====================

Post-route repair on the second pass
====================================

``make eco``'s first session extracted the route in 3 minutes; the second read the worst setup path at
-1.716 ns (TNS -85.32 ns) and hold at -0.019 ns, then repaired to +0.141 ns and +0.030 ns on its estimate
of the touched nets (46 hold buffers), held 75,097 cells in place and routed 3,442 nets again. The router
fell from 514 to 355, 115 and 94 violations and then held at 92, as in the trial. The run had not ended
when this record was written, so its extracted slack, its DRC count and the GDS of the repaired database
are open.

What failed or went unchecked
=============================

- No GDS of the second pass was built, so DRC, LVS and density were not judged on it, and neither were
  power and IR drop.
- gatesim, equiv, rtl, structure and crossings were not run on the second pass's netlist.
- The scan shift simulation was not run on the second pass's netlist.
