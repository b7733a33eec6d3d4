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

Second tree, N_TRIG 4
=====================

We rebuilt the tree on the N_TRIG 4 stitch database (11,506 flops, 1,178 gates) and read every core_clk
register's arrival and depth, grouped by what drives it. Only 748 registers have no gate. The tree
builder's log showed the cause of most of the spread::

   [INFO CTS-0011]  Clock net "core_clk_core" for macros has 1144 sinks.
   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 1569.0 um.

It counts the clock gates as macros, so a leaf buffer fed four gates up to 1.5 mm apart. Its latency
balancing inserted no delay buffers in any run, and ``-balance_levels`` and ``set_wire_rc -clock`` left
the tree unchanged, byte for byte. Every run below is the stage's tree at the slow corner, registers only,
with estimated parasitics.

=================================================== =============== ============== ==============
Run and change                                      Insertion (ns)  Skew slow (ns) Skew fast (ns)
=================================================== =============== ============== ==============
cts-2: stage of commit ``4f318e4``, 200 um          2.69 to 4.04    1.35           0.81
cts-3: gates clustered 8 at a time within 60 um     2.70 to 3.72    1.03           0.59
cts-4: and buffers 400 um apart                     2.30 to 3.41    1.11           0.72
cts-5: no buffer behind small gates                 2.28 to 3.60    1.32           0.83
cts-6: gates moved on estimated taps                2.60 to 3.74    1.14           0.95
cts-7: large gates cloned, ungated delay, moves     2.63 to 3.45    0.83           0.48
cts-8: ungated delay first, leaves movable (stage)  2.61 to 3.33    0.72           0.46
=================================================== =============== ============== ==============

- cts-4 took two trunk levels out, so insertion met 3.5 ns, but the ungated registers came 0.36 ns before
  the gated ones and the large gated groups 0.3 ns after the small ones.
- cts-5 left gates of up to eight registers without a buffer. The gates are X1 cells, and the clock slew at
  their registers reached 0.71 ns at the slow corner, so the buffer stays.
- cts-6 moved gates to taps chosen from an estimate of tap arrival plus 0.4 ps/um of wire. The estimate
  was poor for far taps, and taps measured before the ungated delay went in were 0.26 ns stale, so the
  moves spread the registers instead. Taps are now measured again after each step, a move is checked after
  one timing update and undone if it made things worse, and taps lie within 250 um (500 um for groups of
  more than 16 registers).
- cts-7 cloned the 153 gates that drive more than eight registers (646 clones), which brought the late
  tail of the MISR, parser queue and FIFO registers back to the bulk.
- cts-8 adds the ungated delay before the gate moves, and lets the leaves of the ungated tree move like
  gates. A leaf first moved onto its own output net and the stage looped, so leaf nets are no taps.

The stage also swaps a core_clk leaf buffer for buf_4 when its net spans under 150 um (170 leaves). An
unrestricted swap of 2,389 leaves, probe_clk and rd_clk included, raised the rd_clk skew to 0.74 ns.
Two calls of the tree builder in one session, to give probe_clk and rd_clk their own buffer distance,
stopped with CTS-0065 in the second call's characterization.

cts-8 figures
-------------

======== ====== ============ ========= ========= ====================
Clock    Corner Insertion    Mean      Skew      Target
======== ====== ============ ========= ========= ====================
core_clk slow   2.61 to 3.33 3.02      0.72      0.6 (missed), 3.5 (met)
core_clk fast   1.45 to 1.91 1.72      0.46      0.6 (met)
probe_clk slow  1.24 to 1.76 1.67      0.52      0.5 (missed)
probe_clk fast  0.62 to 0.86 0.81      0.24      0.5 (met)
rd_clk   slow   1.32 to 1.93 1.63      0.61      0.5 (missed)
rd_clk   fast   0.56 to 1.23 0.92      0.68      0.5 (missed)
======== ====== ============ ========= ========= ====================

=========== ======= ================ ================ ======================================
Group       Plan    Slow             Fast             Within 150 ps at both corners
=========== ======= ================ ================ ======================================
dict_read   -0.35   -0.52 to -0.44   -0.16 to -0.11   no (two pins at slow, all at fast)
dict_write  -0.20   -0.34 to -0.31   -0.07 to -0.05   no at fast
store       -0.30   -0.53 to -0.45   -0.24 to -0.18   no at slow (three pins)
=========== ======= ================ ================ ======================================

What failed or went unchecked
-----------------------------

- The offsets shrink about three times from the slow to the fast corner, while the registers' mean shrinks
  1.76 times. Each macro branch is one buffer and up to a few hundred um of wire from its tap, and the wire
  does not scale, so no slow-corner aim holds both corners. The branches need as many buffer stages as
  the tree, each with little wire, which the next tree stage must build.
- core_clk misses 0.6 ns at the slow corner. The ungated registers alone spread 0.6 ns, and the gate moves
  reach only taps within 500 um.
- rd_clk and probe_clk miss 0.5 ns. Their trees use the core_clk's 400 um buffer distance.
- The figures use estimated parasitics. The target check (``make check-targets``) measures the routed
  database with extracted ones.
