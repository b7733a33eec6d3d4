=====================
First full pass
=====================

The first full pass took the committed RTL (N_TRIG = 4) from synthesis to a detailed route with the
scripts of commit ``9ec4f30``, and judged the routed database with ``signoff run`` in two parts: the
timing and layout checks, and gatesim, rtl, power and IR. The database is ``build/flow/routed.odb``, the
route before its antenna repair, since the repaired one came later. DRC and LVS need the GDS of the
repaired database and were not judged in this pass.

Verdicts
========

============ ======= ==========================================================================
Check        Result  Figure or first failing item
============ ======= ==========================================================================
structure    pass    6 of 6 items
equiv        pass    6 of 6 items, scan and 646 gate clones included
rtl          pass    6 of 6 items
gatesim      pass    22 of 22 items, synthesized and routed netlists
crossings    pass    7 of 7 items, 1,436 crossings under five schemes
placement    pass    66,552 placed cells, 1,467,821 um2
macros       pass    11 of 11 items
grid         pass    11 of 11 items
parasitics   pass    3 of 3 corners
corners      pass    12 of 12 items
constrained  pass    19 of 19 items
exceptions   pass    3 of 3 items, 16 exceptions
power        pass    60.7 mW (clock 21.3, pads 19.6, macros 2.0)
ir           pass    0.53% (6.3 mV), fed from the supply pads
size         pass    48,207 synthesized cells
slack        fail    setup -0.95 ns func slow; hold -0.09 / -0.05 / -0.06 ns func, -0.017 ns shift fast
electrical   fail    52 slew and 39 capacitance misses at the slow corner
clocks       fail    184 ps of clock slew at typical on four rd_clk pins (150 ps)
sdc          fail    port budgets counted from the mean arrival, not the pin
antenna      fail    45 nets before repair
routing      fail    58 pad ports on TopMetal2 counted as nets above Metal5
drc, lvs     not run the GDS of the repaired database was not ready
============ ======= ==========================================================================

The tool's own lines for the main misses::

   fail setup/func/slow_1p08V_125C: -0.95315 ns (at least 0), u_core.u_dict.byp0_write$_DFF_PN0_/Q to
        u_core.u_dict.u_dict_way0.u_macro/B_MEN; 1741 of 25429 endpoints miss, by 285.5 ns in all
   fail hold/func/fast_1p32V_m40C: -0.062153 ns (at least 0), u_core.u_sigbank.g_pair[2].misr_even[5]$_DFF_P_/Q
        to u_core.u_sigbank.u_sig_ram.u_macro/A_DIN[37]; 22 of 25395 endpoints miss, by 0.4332 ns in all
   fail input_delay/func: probe_cfg, probe_data[0], probe_data[10] and 31 more: [2.531, 6.531] ns against
        the pin edge at slow_1p08V_125C (min at most 1, max at least 5)

Figures by stage
================

========================= ============ ============ ============ ==========================
Stage                     Setup (ns)   TNS (ns)     Hold (ns)    Note
========================= ============ ============ ============ ==========================
clock tree (cts-8)        -0.87        -130.9       -            before repair
repair (repair-2)         -0.14        -1.1         +0.05        estimated parasitics
global route (groute-4)   -0.11        -0.38        +0.03        routes' parasitics
routed, extracted         -0.95        -285.5       -0.09        sign-off, slow corner
========================= ============ ============ ============ ==========================

Setup fell by 0.84 ns from the global route's estimate to the extracted routes, against the 0.6 ns gain
that other designs on this kit saw. The sign-off extraction takes the slow corner at maximum RC, about
11% over nominal, and the flow's estimate uses the platform's nominal layer values, so the repair aimed
short. The worst path is the dictionary write enable, which the dict_write offset (-0.33 ns at slow
against a plan of -0.20) robs further.

What failed or went unchecked
=============================

- No repair ran on extracted parasitics. A post-route stage that reads the sign-off SPEF, repairs setup,
  hold and design rules, and routes the changed nets incrementally is the next stage to write.
- DRC and LVS were not run on this pass. The GDS stage built the filled GDS of the repaired database in
  13 minutes (stream 18 s, seal ring 11 s, fill 12 minutes on 8 threads); its first run lost the result
  because KLayout found no format for a ``.partial`` file name.
- The scan shift simulation passed on the routed netlist (all twelve chains), and the four-state reset
  simulation on the RTL. The target check on the routed database with extracted parasitics gave core_clk
  skew 0.64 / 0.37 ns, probe_clk 0.57 / 0.26 ns and rd_clk 0.20 / 0.25 ns (slow / fast), insertion
  2.68 ns, utilization 58.1%, hold cells 0.82%, and every offset group outside its window at one corner
  or both. Extraction shortened the tree against the estimate (insertion 3.33 to 2.68 ns).
- The bench figure (goals) and the layout checks came from separate runs, so ``goals`` and ``record``
  were not judged together, and ``runs/signoff.csv`` does not exist yet.
