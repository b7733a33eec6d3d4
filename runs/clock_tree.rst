==================
Clock tree runs
==================

Tree and macro branches
=======================

``make clock-tree`` reads ``build/flow/stitch.odb`` and writes ``build/flow/clock_tree.odb`` and the figures
in ``build/flow/reports/clock_tree.rpt``. ``flow/clock_tree.tcl`` works in four steps.

1. Each macro clock pin gets an ``sg13g2_buf_8`` from ``insert_buffer -load_pins``, 25 um outside the
   macro's pin edge. The buffer's input is left open, so the tree builder does not see the pin.
2. ``clock_tree_synthesis`` builds all three trees with leaf clusters of 8 sinks at most (IHP's fanout
   limit), 60 um cluster diameter, 200 um between buffers and ``-balance_levels``.
3. Clock gates whose registers come more than 0.15 ns after the core_clk mean move their clock input to
   an earlier net of the tree.
4. The macro pin buffers are tapped from the tree, one group at a time. A pin moves from tap to tap for up
   to four rounds until it is within 50 ps of its slow-corner aim, and ends on the best tap tried.

The stage took 7 to 11 minutes, most of it in the timing updates of steps 3 and 4.

Skew of core_clk
----------------

The first tree, with 100 um between buffers and no balancing, put the core_clk registers between 3.08 and
4.97 ns at the slow corner. The path to the latest register shows the cause::

   clkbuf_0_core_clk_core/A                      1.204 ns   tree root, core centre
   u_core.u_packer.g_bank[1].u_word_gate/CLK     3.634 ns   17 levels of buf_16 from the root
   u_core.u_packer.g_bank[1].word_q[31]/CLK      4.965 ns   six levels of the gated tree

The tree builder treats each of the 1,194 clock gates as a sink and builds a tree of its own behind it, so
registers behind a large gate come one gated tree later than the free registers. Its latency balancing
inserted no delay buffers. Longer buffer distance and ``-balance_levels`` shortened the trunk, and moving
the late gates up the tree cut the late tail.

========================================== ============= ============= ============ ============
Run                                        Insertion,    Skew, slow    Skew, fast   Gates moved
                                           slow (ns)     (ns)          (ns)
========================================== ============= ============= ============ ============
100 um, no balancing                       3.08 to 4.97  1.88          1.18         0
200 um, balanced levels                    2.68 to 4.25  1.57          0.92         0
and gates later than 0.15 ns moved         2.71 to 3.89  1.18          0.93         38
and two passes at 0.10 ns                  2.75 to 4.12  1.37          1.06         294
final: one pass at 0.15 ns                 2.74 to 3.89  1.15          0.91         38
========================================== ============= ============= ============ ============

Insertion is counted from the core_clk port, pad included. The second pass moved gates too far, since a
tap's arrival changes as gates join it, and was dropped.

Final figures
-------------

========= ====== ============ ========== ========== ========= ==========
Clock     Corner Insertion    Mean (ns)  Skew (ns)  Target    Met
                 (ns)
========= ====== ============ ========== ========== ========= ==========
core_clk  slow   2.74 to 3.89 3.50       1.15       0.6, 3.5  no, no
core_clk  fast   1.54 to 2.45 1.95       0.91       0.6, 3.5  no, yes
probe_clk slow   1.35 to 1.75 1.67       0.41       0.5       yes
probe_clk fast   0.67 to 0.86 0.81       0.18       0.5       yes
rd_clk    slow   1.32 to 1.73 1.42       0.41       0.5       yes
rd_clk    fast   0.58 to 1.00 0.71       0.42       0.5       yes
========= ====== ============ ========== ========== ========= ==========

Macro offsets against the mean of the core_clk registers, in ns:

=========== ======= ============ ============ ==========================================
Group       Plan    Slow         Fast         Within 150 ps at both corners
=========== ======= ============ ============ ==========================================
dict_read   -0.35   -0.48        -0.24        yes (pins -0.50 to -0.48, -0.30 to -0.20)
dict_write  -0.20   -0.29        -0.12        yes (pins -0.30 to -0.27, -0.13 to -0.10)
store       -0.30   -0.60        -0.23        no at slow (pins -0.79 to -0.43)
=========== ======= ============ ============ ==========================================

What failed or went unchecked
-----------------------------

- core_clk skew is 1.15 ns at the slow corner against 0.6, and its insertion reaches 3.89 ns against 3.5.
  Registers without a gate still arrive up to 0.76 ns before the mean. Delay on the early leaf clusters,
  and gated trees built together with the free registers, are the next steps.
- The store branch misses at the slow corner. Near the column the tree offers taps about 0.5 ns apart, and
  bank 1 and bank 2 alternate between -0.16 and -0.66 ns. A delay cell behind an early tap would close the
  gap.
- The fast-corner offsets shrink by 2 to 2.6 times, more than the tree's mean (1.8 times), because the
  branch wires do not scale with the corner.
- The tree builder chose sg13g2_buf_16 for nearly every buffer. The stage added 6,567 cells and
  259,365 um2, a fifth of the standard-cell area, which costs clock power. A buffer list without buf_16
  below the trunk was not tried.
- probe_clk reaches its registers 1.35 to 1.75 ns after the port at the slow corner, against about 0.8 ns
  in the plan. The probe inputs still hold (1.14 ns of slack in shift at the fast corner) and keep 2.3 ns
  of setup slack at global route.
- The clock slew at typical and the port-register spread that sign-off checks were not measured.
