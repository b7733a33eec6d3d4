================
Closure record
================

This record follows the second pass's routed database (run route-3, ``build/flow/antenna.odb``, scripts of
commit ``1d8cccb``) to its repaired form and a third pass from placement. It has one section per class of
sign-off failure, each with the cause as the tools reported it, the fix, the run that shows it and the
figures before and after.

Starting point
==============

Sign-off on route-3 (``signoff run`` with ``-D database=build/flow/antenna.odb``, timing and layout checks)
failed slack (setup -1.716 ns at the slow corner on 859 endpoints, hold -0.019 ns at the fast corner in
both modes), electrical (27 slew and 32 capacitance misses at the slow corner) and, before the locked
limits changed, routing. Our target check missed core_clk skew at the slow corner (0.657 ns) and the
offset windows of all three groups at the slow corner.

Locked limits
=============

The locked limits changed. ``[routing] top_layer`` is gone, and signal layers are now held by two goals,
``wire_length_TopMetal1_um`` and ``wire_length_TopMetal2_um``, both at most 0, read off the signal wires
rather than the bond pads' ports. The outline is a goal too, ``die_area_um2`` at most 9,729,720. The router
writes no wire above Metal5 (route-3: 0 um on TopMetal1 and TopMetal2), so the routing row of
``signoff/pending`` goes once the routing check passes on the final database.

Setup at the slow corner
========================

Cause
-----

The worst path ran from ``u_core.u_packer.output_bank[1]`` through the drain mux to
``u_core.u_readout.emit_data[15]``. On the same pins, the global route's estimate read -0.081 ns and the
extracted route -1.716 ns; the data path grew by 1.645 ns and the clocks moved together. The router is not
the cause. On the 50 worst nets the routed length is 5% shorter than the global route's, and each layer's
share of the length is within 3 points of the guides. The cause is the wire capacitance that the estimate
assumes on Metal5, where the long readout and lookup nets run side by side.

We fitted each net's extracted resistance and capacitance against its routed length per layer and its via
count, over 1,549 random nets (r2 0.97 for capacitance, 1.00 for resistance). At the slow corner:

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform R (ohm/um)
     - Extracted R (ohm/um)
     - Platform C (fF/um)
     - Extracted C (fF/um)
     - Of which coupling
   * - Metal2
     - 2.535
     - 0.440
     - 0.189
     - 0.135
     - 0.024
   * - Metal3
     - 1.543
     - 0.438
     - 0.205
     - 0.173
     - 0.079
   * - Metal4
     - 0.631
     - 0.437
     - 0.186
     - 0.189
     - 0.081
   * - Metal5
     - 0.684
     - 0.440
     - 0.096
     - 0.216
     - 0.141

Over the 50 worst nets the extracted capacitance is 42% above the estimate (8,692 against 6,127 fF, 57% of
it coupling), and 46 of those nets are driven by X1 cells with 2.8 to 8.5 kohm of drive resistance at the
slow corner. A stage-by-stage comparison of the worst path::

   output pin        cell        load est/extr (fF)  slew est/extr (ns)  delay est/extr (ns)
   output_bank[1]/Q  sdfrbpq_1   126 / 231           0.80 / 1.46         0.858 / 1.282
   _66389_/Y         inv_2       137 / 210           0.52 / 0.89         0.692 / 1.155
   _81215_/Y         a21oi_1     143 / 164           1.83 / 2.09         1.510 / 1.708
   _81222_/Y         a21oi_1      43 / 111           0.44 / 1.05         0.486 / 0.947
   place29059/X      buf_1       219 / 267           1.39 / 1.68         1.118 / 1.387

The platform's resistance is 1.4 to 5.8 times the extracted one. That makes every clock estimate 0.6 to
0.8 ns late (the tree stage's insertion estimate of 3.65 ns against 2.88 ns routed) and moves launch and
capture unequally by up to 0.25 ns, which hid part of the data-path error. Timing global_route.odb again
with the fitted Metal4 and Metal5 capacitance, the platform's Metal2 and Metal3 capacitance (which covers
the via and pin-access capacitance that the estimate leaves out) and 0.44 ohm/um on every metal gave -1.74
ns against sign-off's -1.72, with the lookup paths within 0.11 ns of sign-off and the readout paths within
0.18 ns on average (0.55 ns at worst, on single endpoints with weak cells on 1 mm wires).

The placement picture of the units on route-3 (``doc/images/units_route3.png``, from ``flow/unit_picture.tcl``)
shows the drain mux's 672 cells in the channels of the store column, between the trace banks and the
packer's registers, and the readout's emit registers split between the column's top channel and its FIFO at
the east edge below the column, as the plan draws it. The drain path gathers from the dictionary ways in
the south-west, the trace banks and the signature RAM, so its wires are long wherever it sits; what made
them slow is the weak cells that drove them.

Fix
---

- ``set_corner_rc`` takes 0.44 ohm/um on Metal2 to Metal5 and 2.25 times the platform's Metal5
  capacitance; the wire RC of the placement estimate takes 0.44 ohm/um and 0.18 fF/um for signals.
- The flow repairs to its own electrical targets, well inside the Liberty limits: 0.65 ns of slew and 1,000
  um of wire. With a slew target S, an error of 20% in a wire's capacitance moves a stage by about 0.06 S,
  40 ps at 0.65 ns against 130 ps at the 2.1 ns that route-3 left on the drain path.
- The post-route repair stage repairs the remainder on the extracted routes.

Electrical checks at the slow corner
====================================

The slew and capacitance misses of route-3 sat on the same long nets and on one trace bank output. The
post-route repair runs ``repair_design`` on the extracted routes, and the third pass repairs to the flow's
own slew target from placement on.

Hold at the fast corner
=======================

route-3 missed hold by 19 ps on 7 endpoints in func and 3 in shift, after a hold margin of 30 ps at global
route. The global route stage now repairs with 50 ps, and the post-route repair with 30 ps on the extracted
routes.

Clock targets
=============

Cause
-----

Every macro clock pin has a buf_8 beside its pin edge, whose input the tree stage taps from a tree net. The
stage chose taps up to 1 mm away, reckoning 0.4 ps per um of wire. Measured on route-3's extracted routes,
the branch from the tap's input to the pin buffer's input took 0.20 to 0.31 ns at the slow corner whatever
its length (100 to 1,017 um); the tap cell's load set it, not the wire::

   group       pin          tap distance  offset slow  offset fast
   dict_read   way0 A_CLK   760 um        -0.401       -0.152
   dict_read   way1 A_CLK   306 um        -0.122       -0.021
   dict_write  way0 B_CLK   1017 um       -0.379       -0.141
   store       bank0 A_CLK  100 um        +0.052       +0.044
   store       bank3 A_CLK  930 um        -0.370       -0.127

So the pins with far taps came out 0.2 to 0.3 ns earlier than the tree stage reckoned. The same resistance
error made the tree stage's whole estimate late, so its balancing of the register tree worked on wrong
arrivals too.

Fix
---

- The tree stage reckons 0.1 ps per um of wire to a tap, and the placement estimate uses the fitted wire
  resistance.
- A scripted clock step opens the post-route repair. It measures every macro clock pin on the extracted
  routes at both corners. A pin that is early at either corner gets one or two delay cells in front of its
  pin buffer, and a pin that is late moves its buffer to a tree net within 300 um (600 um if need be)
  or gets a stronger pin buffer. Each change is kept only if it brings the pin closer to its plan at the
  worse corner, and the window it aims for is the plan's 150 ps less a 30 ps guard for the routes that it
  changes.

Post-route repair
=================

Cause
-----

On route-3 the repair stage's incremental route stalled at 92 violations (Metal2 shorts), and on route-2's
database at 206. Nets that keep their wires lose their guides, so the router cannot move them, and the
repair's new and resized cells sat under kept Metal2 wires that blocked their pin access.

Fix
---

The route now runs in rounds, each in a session of its own (``flow/eco_route.tcl``), with the nets it routes
chosen by ``flow/eco_pick.py`` from the guides that the incremental global route wrote for every net:

- Round 1 routes the nets on new, resized or moved cells, every net on a macro pin (the router cannot read
  back its own off-grid macro pin access), and every kept net with a Metal1 or Metal2 guide over a changed
  cell.
- A later round routes the nets in each violation of the round before and every net with a guide within
  1 um of it on the violation's layer or the layers next to it.
- Each round gives guides to its nets only and takes their wires away, stops after eight router iterations,
  and a round that does not lower the count stops the run.

First repair of route-3
-----------------------

Run eco-2 repaired route-3 on its extracted routes with the clock step and the routing rounds (scripts of
commit ``08e58e0``, the platform's wire RC for the estimates). The clock step changed 11 pins' branches
and the repair inserted 46 hold buffers and 53 buffers for slew, capacitance and fanout. Its estimate read
+0.141 ns of setup and +0.030 ns of hold. Round 1 routed 4,146 nets (3,265 changed or on macro pins and 881
kept nets over changed cells) and ended clean after seven iterations::

   Number of violations = 9614
   Number of violations = 657
   Number of violations = 453
   Number of violations = 15
   Number of violations = 3
   Number of violations = 3
   Number of violations = 0

The antenna check then found 22 nets, and one round of diodes and routing left none. Extracted, the
repaired database read -1.181 ns of setup (TNS -111.08 ns) and -0.105 ns of hold. The worst setup path
runs from ``u_core.u_dict.byp0_write`` into the dictionary state's fresh bits through two buf_1 cells
that the repair had added for fanout (0.79 and 0.93 ns each once routed), and the worst hold path ends at
bank3's data inputs, whose clock the step had made later. Both come from the same fault as before: the
repair and the clock step judged their new nets on the platform's wire RC, or on no wire at all, and the
routed nets came out heavier. The clock step's new branches came out 0.1 to 0.2 ns later than it reckoned
(way1 and way3 A_CLK at +0.168 and +0.106 ns at the slow corner where it had aimed at -0.07 and -0.04).

Third pass
==========

The third pass runs the frozen netlist of the second pass from global placement with the fitted
estimates, the flow's electrical targets and the tree stage's new tap reckoning (scripts of commit
``af9649e`` on branch ``pass3``, merged into main, 6 threads, build folder ``build/flow3``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Second pass
     - Third pass
   * - placement, WNS / TNS (ideal clocks)
     - -0.03 / -0.08 ns
     - -0.03 / -0.15 ns
   * - placed utilization
     - 45.6%
     - 46.07% (1,206,943 um2 of cells)
   * - tree stage, core_clk skew estimate, slow / fast
     - 0.606 / 0.430 ns
     - 0.419 / 0.178 ns
   * - tree stage, core_clk insertion estimate, slow
     - 3.043 to 3.649 ns
     - 2.684 to 3.103 ns
   * - repair, WNS / hold (estimate)
     - +0.002 / +0.05 ns
     - -0.01 / +0.05 ns
   * - repair, standard-cell area
     - 1,541,097 um2
     - 1,574,328 um2
   * - global route, WNS before its repair
     - -1.02 ns
     - -0.73 ns
   * - global route, WNS / TNS / hold after its repair
     - -0.37 / -3.37 / -0.02 ns
     - -0.03 / -0.42 / +0.03 ns
   * - global route overflow
     - 0
     - 0

The global route's estimate of the third pass no longer hides the heavy Metal5 wires, so its repair
works on paths that the second pass only met once they were extracted. The detailed route converged to 0
violations in about 50 minutes on 6 threads (29,556, 6,996, 5,803, 97, 0).

Routed and extracted, before any post-route repair, the third pass met setup::

   worst slack max 0.243
   tns max 0.00
   worst slack min -0.048

against -1.716 ns, -85.32 ns and -0.019 ns for route-3. Against the Liberty and macro limits the only
electrical misses left were a trace bank data input at 0.63 ns of slew (limit 0.60) and a dictionary
way's read data output at 0.07 pF (limit 0.06), besides the readout pads' board load, which the sign-off
configuration lists under ``[[timing.macro_pin]]``. The post-route repair then works on hold and the macro
clock pins only.

Repair of route-4
-----------------

Run eco-4 repaired route-4 once, with the fitted estimates and the Liberty limits (scripts of commit
``8947634``, 8 threads). The clock step found the macro pins as routed::

   group       pin        slow     fast      action
   dict_read   way1       -0.053   +0.004    retapped   -0.034 / -0.033
   dict_read   way3       -0.059   -0.002    retapped   -0.188 / -0.110
   dict_write  way2       +0.099   +0.071    retapped   +0.036 / +0.009
   store       bank1      +0.336   +0.258    retapped   -0.075 / -0.057
   store       bank2      +0.326   +0.250    retapped, two delay cells   -0.193 / -0.105
   store       bank3      -0.452   -0.183    one delay cell   -0.236 / -0.105
   store       signature  -0.462   -0.189    one delay cell   -0.241 / -0.107

The repair itself had little to do: its estimate read +0.243 ns of setup and +0.050 ns of hold, and 124
cells were new or resized. Round 1 routed 4,122 nets (879 of them kept nets over changed cells) and ended
clean in four iterations (6,639, 515, 340, 0). The antenna check found 12 nets, and its 25 diodes moved 12
cells in legalization. The nets on those cells lost their wires, and since the round gives guides only to
its own nets, the router did not route them again: 27 nets were left without wires, which our target
check reported (``27 of 77126 cell nets have no wires``) and the antenna check could not see. A round now
ends by listing such nets, and the next round routes them with their guides.

Round 2 routed those 27 nets with the 3,009 nets on macro pins and ended at one violation after eight
iterations; round 3 routed the 26 nets beside it with the macro nets and ended clean, and its single
antenna net took one round of diodes without leaving any net open. Extracted, the repaired database reads::

   Final, extracted:
   worst slack max -0.151
   tns max -7.61
   worst slack min -0.010

so the repair lost 0.39 ns of setup against route-4. The worst path now runs from
``u_core.u_sigbank.stage_valid[2]`` to ``u_core.u_dict.l2_state[0]`` through a buf_1 that
``repair_design`` added for fanout, 0.98 ns once routed. The repair adds such buffers against the fanout
limit on the estimate of an unrouted net, and the clock step's new branches shift the clocks at the
lookup registers; both need the next repair round to judge new nets on the fitted estimate rather than on
no wire.

Rebuild and repair eco-5
========================

The build machine was replaced, so every stage ran again from synthesis on a clean build folder with the
committed scripts (commit ``a41b76f`` and its parent for the stages up to the route, 6 threads, now the
flow's pinned count). The rebuilt pass, route-5, repeated route-4 to the picosecond: 0.73 ns of setup
miss at global route before its repair, and routed and extracted::

   Routed, extracted:
   worst slack max 0.243
   tns max 0.00
   worst slack min -0.048

Causes and fixes
----------------

Each fix below answers a line of eco-4's sign-off and was judged on route-5's extracted routes before
any routing.

- Setup. eco-4's worst path ran through a buf_1 that ``repair_design`` added for fanout, 0.98 ns once
  routed. The repair now leaves buf_1 out (``set_dont_use``), so no minimum-size buffer drives a net that
  was judged unrouted.
- Electrical. Every routing round routes the 3,009 nets on macro pins again (DRT-1010), and their slew
  and load moved between routes (a dictionary data input from 0.63 to 1.06 ns in eco-4). A macro input
  whose slew exceeds 0.45 ns at the slow corner now gets a buf_2 beside the pin, and a macro output whose
  load exceeds 45 fF a buf_4 beside it that drives all its loads. eco-5 guarded 59 pins.
- Clock slew. The two rd_clk reset synchronizer flops sit 1.1 mm from their leaf buffer
  (``clkbuf_2_1_0_rd_clk_core_regs``). A tree net whose far sinks exceed 0.20 ns at slow, about 0.14 ns at
  typical, now gets a buf_8 at their centre. eco-5 buffered that net and one core_clk net with four sinks.
- Clock offsets. A retapped pin buffer is judged with an allowance for its new wire, 0.25 ps per um at
  slow and 0.15 at fast of the distance to the nearest pin on the tap net.

Run eco-5
---------

The clock step found the macro pins as in eco-4, retapped way1 and way3 A_CLK, way2 B_CLK and bank1 A_CLK,
and put delay cells on bank2, bank3 and the signature RAM. The repair added 27 buffers for electrical
limits, 59 guard buffers and 102 hold buffers; its estimate read +0.243 ns of setup and +0.051 ns of
hold, and 381 nets had new or moved cells. Round 1 routed 4,414 nets clean in five iterations; its 13
antenna nets took diodes that left 30 nets without wires. Round 2 routed those with the macro nets
(3,042) and ended at 4 violations, round 3 (3,047 nets) ended clean, and its two antenna nets took one
round of diodes. Extracted::

   Final, extracted:
   worst slack max 0.255
   tns max 0.00
   worst slack min 0.004

The worst setup path runs from ``u_core.u_dict.rdata_q[81]`` to a dictionary set's clock gate. Sign-off
on eco-5 passed slack, electrical and clocks (``signoff run --only slack,clocks,electrical``), and the
three pending rows went.

Our target check on eco-5 met utilization (52.98%), hold cells (0.85%), skew (core_clk 0.528 / 0.270 ns,
probe_clk 0.255 / 0.109, rd_clk 0.335 / 0.180 at slow / fast) and insertion (2.891 ns at slow). Four
offset pins still miss their window, and all four are the retapped ones:

.. list-table::
   :header-rows: 1

   * - Pin
     - Judged by the step, slow / fast (ns)
     - Routed, slow / fast (ns)
     - Window
   * - way1 A_CLK
     - -0.187 / -0.111
     - -0.038 / +0.016
     - -0.30 to 0.00
   * - way3 A_CLK
     - -0.188 / -0.110
     - -0.035 / +0.019
     - -0.30 to 0.00
   * - way2 B_CLK
     - +0.023 / -0.002
     - +0.099 / +0.073
     - -0.25 to +0.05
   * - bank1 A_CLK
     - +0.060 / +0.025
     - +0.044 / +0.014
     - -0.30 to 0.00

The allowance did not cover the cause. way1 and way3 were both retapped onto ``clknet_3_1_0``, each with a
buf_16 pin buffer, and each was judged before the other loaded the net; the net also drives way1's B_CLK
buffer, which moved 35 ps later. A repair after the first one therefore retaps nothing: it tries each
size of the pin buffer and then the tap net driving the macro pin directly, both judged on routed wires.

Layout
------

The drc check failed on eco-5's GDS with two density windows, at (800, 1200) to (1600, 2000) um: Metal2
and its fill at 23.07% and Metal3 at 24.65% against a 25% minimum. In that window Metal2 wires cover
14.5%, and after the fill's keep-out of 0.42 um only 17.2% of the window can take a 2 um fill square; the
fill used half of that. ``flow/fill.py`` now packs Metal2's gap fill beside its large squares and spaces
Metal3's large squares for 55%.

Second repair, eco-6 (stopped)
------------------------------

Run eco-6 started a second repair on eco-5's extracted routes in a build folder of its own, with the later
repair's clock step (pin buffer sizes, then the tap net straight to the macro pin, no retaps) and a hold
margin of 0.03 ns. Its estimate put every pin within its window but one at +0.001 ns::

   dict_read  way1      resized  slow -0.047 fast  0.008 to sg13g2_buf_8
   dict_read  way3      resized  slow -0.051 fast  0.001 to sg13g2_buf_2
   dict_write way2      bypassed slow -0.100 fast -0.043 on clknet_5_1_0_core_clk_core_regs
   store      bank1      bypassed slow -0.159 fast -0.094 on clknet_5_16_0_core_clk_core_regs

It added 19 guard and 9 hold buffers. Its first routing round (3,053 nets) stood at 92, 92 and 77
violations in iterations five to seven, 59 of them shorts on Metal4, and the eighth iteration had not ended
after 25 minutes, so the run was stopped. Its database was not used. The shorts were not analysed.

Density, tie cells and the last offsets
=======================================

Three items were left open on eco-5: one Metal2 density window, utilization 0.01 point over its band
with the antenna diodes, and four macro clock pins outside their windows. This round takes each at its
cause, with scripts of commits ``51a7ff7`` and ``2975460`` and the commit that closes this record.

Metal2 density
--------------

The fill took the technology file's fill sizes, 2.0 um wide and 0.6 um apart, as the smallest it would
draw. The kit's maximal rule deck holds metal fill to 1.0 um of width and 0.42 um of space (M2Fil.a1 and
M2Fil.b), the kit's own filler draws 1.0 um squares at 0.42 um, and between the logic's wires a 1.0 um
piece finds room where a 2.0 um piece does not: in the failing window the area that can take fill grows from 17.2% to 27.4% of the
window. ``flow/fill.py`` now draws the gap fill and the polygon pieces of Metal2 and Metal3 down to
1.0 um at 0.42 um. On eco-5's GDS, our own window count puts the sparsest 800 um window at 28.6% for
Metal2 and 32.3% for Metal3, and ``signoff run --only drc`` passed every rule and density window; its
only failing item was the pending row of M2Fil.h, which then went.

Tie cells
---------

The floorplan gives each tied pin a tie cell of its own (``repair_tie_fanout -separation 0``): 6,216
cells, 45,113 um2, 0.81 point of utilization. A later repair now lets each tie cell drive the pins of
up to three more tie cells of its kind within 20 um, and removes those cells. On eco-5 that removed
4,019 cells (29,178 um2). The tie nets are short and change only their tie cell.

Second repair, eco-7
--------------------

Run eco-7 is the second repair of eco-5 with tie sharing and the later clock step (pin buffer sizes, then
the tap net straight to the macro pin). It took three trials, each stopped at a cause that we then
fixed in the scripts.

- First trial. Its first routing round stood at 102, 88 and 88 violations, 61 of them Metal4 shorts as
  in eco-6. The router's report names them::

     srcs: net:VSS net:clknet_3_1_0_core_clk_core_regs
     bbox = (1460.0600, 776.4350) - (1460.2600, 789.7450) on Layer Metal4

  41 shorts with VSS and 18 with VDD lie at x = 1,460 um over way1 (718 to 938 um in y). The clock
  step had resized way1's and way3's read pin buffers, so the tree net lost its wire. The incremental
  global route keeps the old route of a net whose pins all stay in their gcells, and such a net, whose
  wire is gone, then has no guides. The repair gave it guides over its pins' box on Metal1 to Metal4,
  which spans way1, and the router could only cross the SRAM on Metal4 through its supply straps. The
  two nets without routes (also a MISR net behind a hold buffer) are now rebuilt as new nets of the same
  name in a second incremental route, which routes the clock net around the macro's east edge.
- Second trial. Round 1 ended at 14 violations and round 2 at 17, which stopped the run. All were Metal2
  shorts at the pins of new cells beside kept wires, and the round picked no nets over the changed cells
  (``nets over changed cells: 0 more``). A later repair starts on a database that holds guides only for
  the nets of the last round before, so the rounds could neither find the kept nets nor route them. The
  rounds of a later repair now take the guides of each repair before and of the global route for nets
  that kept their wires (``flow/eco_pick.py --fallback-guides``).
- Third trial. Round 1 routed 3,096 nets, 172 of them over changed cells, and ended clean, and its
  antenna check found nothing. This is eco-7.

eco-7 removed 4,019 tie cells, added 19 guard and 9 hold buffers, resized way1's and way3's read pin
buffers (buf_8 and buf_2) and took the pin buffers of way2's B_CLK and bank1's A_CLK away. Extracted::

   Final, extracted:
   worst slack max 0.268
   tns max 0.00
   worst slack min -0.001

The hold miss ends at way2's B_ADDR[0] at the fast corner: the bypassed B_CLK came out later than the
repair's estimate of its unrouted branch. Our target check met utilization (52.46%) and every target but
dict_read at the fast corner (up to +0.006 ns, window to 0.00). In parallel, run eco-7b repaired eco-5
the same way without the clock step: +0.270 ns and +0.020 ns, utilization 52.47%, and the offsets of
eco-5.

Third repair, eco-8
-------------------

Run eco-8 is a third repair, of eco-7, with the same scripts. The clock step found every pin as routed
and changed nothing (way1 +0.002 and way3 +0.006 ns at fast, each already at its best size). No tie
cells were left to share. The repair added one hold buffer, on way2's B_ADDR[0], and three guard
buffers, and eight nets changed. Round 1 routed 1,692 nets (4,049, 379, 260, 1, 0 violations); the
antenna check found one net, whose diodes left three nets without wires, and round 2 routed those with
the macro nets (1,674) clean. Extracted::

   Final, extracted:
   worst slack max 0.268
   tns max 0.00
   worst slack min 0.033

Our target check on eco-8 meets utilization (52.46%), hold cells (0.88%), skew (core_clk 0.566 / 0.275 ns,
probe_clk 0.248 / 0.104, rd_clk 0.336 / 0.180 at slow / fast) and insertion (2.930 ns at slow), and 11 of
the 13 offset pins. way1 and way3 A_CLK stay at +0.002 and +0.006 ns at the fast corner against a window
that ends at 0.00, each at its best pin buffer size with no other tap tried. core_clk skew at slow grew
from 0.536 to 0.566 ns in this repair, with the latest register now ``u_core.u_dict.rdata_q[58]``.

The make flow runs the three repairs in turn (``ECO_PASSES = 1 2 3``), each on the one before's extracted
routes, as these runs did in their own build folders; their databases were then put in ``build/flow``
under the names that the make flow gives them (``repaired_1``, ``repaired_2``, ``final``).

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3 (second pass)
     - route-4 (third pass)
     - eco-4 (its repair)
     - route-5 (rebuild)
     - eco-5 (its repair)
     - eco-8 (third repair, final)
   * - setup WNS / TNS at slow (ns)
     - -1.716 / -85.32
     - +0.243 / 0
     - -0.151 / -7.61
     - +0.243 / 0
     - +0.255 / 0
     - +0.268 / 0
   * - hold WNS at fast (ns)
     - -0.019
     - -0.048
     - -0.010
     - -0.048
     - +0.004
     - +0.033
   * - slew, capacitance and clock slew misses in sign-off
     - 27 slew, 32 capacitance
     - 1 slew, 1 capacitance (our extraction)
     - 4 slew, 3 capacitance, 2 clock pins
     - not run
     - none
     - none
   * - core_clk skew, slow / fast (ns)
     - 0.657 / 0.305
     - not measured
     - 0.540 / 0.299
     - not measured
     - 0.528 / 0.270
     - 0.566 / 0.275
   * - core_clk insertion, slow (ns)
     - 2.882
     - not measured
     - 2.904
     - not measured
     - 2.891
     - 2.930
   * - offset pins within their window
     - 6 of 13
     - not measured
     - 9 of 13
     - not measured
     - 9 of 13
     - 11 of 13
   * - utilization, without / with antenna diodes
     - 52.15%
     - not measured
     - 52.97%
     - not measured
     - 52.98% / 53.01%
     - 52.46% / 52.49%
   * - router violations
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

Unchecked or open
=================

- way1 and way3 A_CLK missed their offset window at the fast corner on eco-8 (+0.002 and +0.006 ns
  against a window that ends at 0.00), after five repairs had set the macro clock pins (eco-2, eco-4,
  eco-5, eco-7, eco-8). The fourth repair of eco-9 closed them (section "The fourth repair in the make
  flow").
- The clock step's figure for a pin whose buffer keeps its size reads a few ps early, because the trial
  sizes leave the pin net's extracted parasitics behind.
- The drain mux was not given a region: with proper drivers the drain path met timing in route-4 where
  it sits, and no register stage was added to the RTL.

Sign-off on eco-8
=================

``make signoff`` ran the whole sign-off on eco-8 and its GDS (folder ``build/signoff/trc_chip``) and
ended ``SIGNOFF PASS trc_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults``. The figures
line of that run::

   power_mw=61.874 period_ns=8.695 setup_slack_ns=0.26796 hold_slack_ns=0.033323
   cell_area_um2=1.5636e+06 wire_length_um=5.0928e+06

The release run (``signoff run --release``, folder ``build/signoff/release``, code of commit
``4317ee2``) on the same database and GDS ended ``SIGNOFF PASS`` with 30 checks passed too. The record
file ``runs/signoff.csv`` was written by a run of its own with ``--record`` and every check but drc and
lvs (folder ``build/signoff/record``), since a release run compares with the record and cannot write it.

Before and after this round:

=================================== ====================== ======================
Figure                              eco-5                  eco-8
=================================== ====================== ======================
Sign-off verdict                    SIGNOFF OPEN (drc)     SIGNOFF PASS
Metal2, sparsest 800 um window      23.4%                  over 25% (drc passes)
Utilization with antenna diodes     53.01%                 52.49%
Tie cells                           6,216                  2,197
Offset pins within their window     9 of 13                11 of 13
Setup / hold, extracted (ns)        +0.255 / +0.004        +0.268 / +0.033
core_clk skew, slow (ns)            0.528                  0.566
=================================== ====================== ======================

The placement of the units on the final database is drawn in ``doc/images/units_final.png`` (``make
unit-picture``, drawn again on eco-9 in the clean checkout): the drain path's 952 cells, buffers now
among them, sit in the store column's channels and beside the packer's registers,
as on route-3 (``doc/images/units_route3.png``).

The two late dictionary read pins
=================================

We read eco-8's clock branches above the eight dictionary clock pins in a scratch OpenROAD session on
``build/flow/final.odb`` with its extracted parasitics (both corners loaded, as the repairs load them), and
the routed wire of ``clknet_3_1_0`` from ``build/flow/final.def``. Offsets are against the core_clk
register mean, slow / fast, in ns:

=================== ======================== ========================= ====================
Point               way0 and way2            way1 and way3             Note
=================== ======================== ========================= ====================
tap driver output   -0.345 / -0.169          -0.332 / -0.157           ``clkbuf_3_0_0``, ``clkbuf_3_1_0``
pin buffer input    -0.290 / -0.120          -0.240 / -0.084           A_CLK and B_CLK alike
A_CLK               -0.128 to -0.125 /       -0.054 / +0.002 (way1)    window -0.30 to 0.00
                    -0.045 to -0.044         -0.041 / +0.006 (way3)
B_CLK               -0.128 / -0.045 (way0)   -0.056 / +0.002           window -0.25 to +0.05
=================== ======================== ========================= ====================

All four clock pins of way1 and way3 take their pin buffers from ``clknet_3_1_0``. Its driver sits at (1526,
966) um, north of way1, and the pin buffers sit in the lookup channel south of it, at y = 626 to 694 um. The
router does not take the branch across the macro. It leaves the driver east on Metal3, runs down Metal2 at x =
1792.8 um past way1's east end and comes back west on Metal3 at y = 709 um. That is about 830 um of wire where
the straight distance is about 330 um, and the branch arrives 92 ps after its driver at slow and 73 ps at
fast. The B_CLK pins' plan lies 50 ps later than A_CLK's, but on one net both land at the same arrival, so
B_CLK meets its window and A_CLK misses its own by 2 and 6 ps at the fast corner.

The later repairs tried every pin buffer size, and none made up those picoseconds. Moving the
two A_CLK pin buffers' inputs onto the net one level up, ``clknet_2_0_0``, read -0.423 / -0.211 ns in the
same session with no wire for the new connections. Its driver also lies north of the macros, so the new
branch would take a detour of the same kind, which on ``clknet_3_1_0`` costs about 0.1 ns. That estimate
puts the pins inside their window, but it was not routed, and in eco-5 two retaps judged before their wires
came out 0.15 ns later than judged. The next step is therefore a routed trial of a branch of their own
from ``clknet_2_0_0`` to the channel, judged on its extracted wire, with core_clk skew watched: it stands
at 0.566 ns against 0.6, and a new load on ``clknet_2_0_0`` delays a quarter of the register tree.

A routed trial, run eco-9, made that step on eco-8 with a scratch copy of ``flow/eco.tcl`` as a fourth
repair (build folder ``build/flow_p6``, 6 threads). One ``sg13g2_buf_16`` beside ``clkbuf_2_0_0`` drives
the A_CLK pin buffers of way1 and way3 on a new net. The step read -0.336 / -0.173 ns before routing, the
repair added three guard buffers, and round 1 routed 1,710 nets clean. Our target check on the result
passed every target:

====================== ========================== ==========================
Figure                 eco-8                      eco-9 (trial)
====================== ========================== ==========================
dict_read, slow        -0.128 to -0.041 ns        -0.120 to -0.058 ns
dict_read, fast        -0.045 to +0.006 ns        -0.043 to -0.007 ns
dict_write, fast       -0.045 to +0.008 ns        -0.044 to +0.010 ns
core_clk skew, fast    0.275 ns                   0.267 ns
core_clk skew, slow    0.566 ns                   0.566 ns
utilization            52.49%                     52.47%
====================== ========================== ==========================

The step is now the fourth repair of the make flow (``ECO_PASSES = 1 2 3 4``, ``flow/eco.tcl``, section
DICTIONARY READ BRANCH), which runs it only on the third repair's result, so the first three repairs are
unchanged. See "The fourth repair in the make flow" below for the database it gives and its sign-off.

Clean checkout
==============

We cloned main at ``0821dac`` into a fresh folder without a build folder and ran ``make signoff`` (6
flow threads). Every stage's database came out byte-identical to the stage-by-stage build of eco-8,
``final.odb`` included (sha256 ``7d9f915b...``); the GDS differs in its stream time stamps. The make was
stopped when its sign-off run started, the checkout pulled to ``ea373b0`` (no flow input changed) and
``make signoff`` run again: ``SIGNOFF PASS trc_chip: 29 passed`` with ``--record``, ``runs/signoff.csv``
unchanged, every own check passing but ``check-targets`` (the two dict_read pins). The release run on the
same build ended ``SIGNOFF PASS trc_chip: 30 passed``. Flow from empty to ``final.gds`` took 3 h 15 min,
the whole sign-off run 52 min and the release run 31 min.

The fourth repair in the make flow
==================================

The branch step of eco-9 is now section DICTIONARY READ BRANCH of ``flow/eco.tcl``, run as a fourth repair
(``ECO_PASSES = 1 2 3 4``) on the third one's extracted result. It runs only there, so the first three
repairs give eco-5, eco-7 and eco-8 as before. Within the fourth, the macro clock pin step tried every
size on the pin buffers of way1 and way3 and kept the ones they had (``sg13g2_buf_8`` and
``sg13g2_buf_2``), and the branch step then moved both buffers' inputs onto ``clock_dict_read_branch_net``,
driven by ``clock_dict_read_branch`` (``sg13g2_buf_16``) 10 um west and 15 um south of ``clkbuf_2_0_0``'s output. The B_CLK pin buffers of the
two ways stay on ``clknet_3_1_0``. The repair then found no setup, hold or electrical miss on its estimate
and added three guard buffers on macro pins, and the first routing round ended clean.

A rerun of the make flow in a used build folder first stopped in the first repair's first routing round::

   Round 1 leaves 30 nets without wires after the antenna repair
   Error: eco_route.tcl, 156 round 1 left 30 nets without wires, no fewer than before: stopped for a look

The round compares its unrouted nets with the lists of the rounds before, and it found the list of the
earlier run's third repair, which held fewer nets. A build from an empty folder never meets such a list,
but the third repair of such a build reads the first one's list in the same way, and passed only because
it had fewer nets. Each pass now deletes the lists before it starts (``mk/flow.mk``), which changes no result.

Two clean checkouts built eco-9 with the make flow, on 6 flow threads:

- The checkout of the last round (clone of ``0821dac``, its build folder begun empty), pulled to
  ``13966b3``: ``make signoff`` redid the post-route repair, the GDS and the sign-off, since no other
  flow input had changed. Its ``repaired_1.odb`` to ``repaired_3.odb`` equal eco-5, eco-7 and eco-8 byte
  for byte, and its ``final.odb`` equals the routed trial's (sha256 ``3901ae55...2d16``). The repair took
  2 h 11 min. The whole sign-off run ended ``SIGNOFF PASS trc_chip: 29 passed; not applicable: frozen,
  rebuilt, levels, faults, record``. Pulled to ``366042f`` (the new record and the empty pending list),
  the same build gave the release run, which ended ``SIGNOFF PASS trc_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults``.
- A clone of ``7b40fd1`` in an empty folder: ``make gds`` built every stage from ``synth.v`` to
  ``final.odb`` byte-identical to the first checkout's in 3 h 36 min. Its GDS equals the first checkout's
  in every record but the library and structure time stamps (3 h 59 min from the clone to the GDS). Its
  sign-off run was not made, since its database is the one signed off.

The whole sign-off run's figures line::

   power_mw=61.925 period_ns=8.695 setup_slack_ns=0.2615 hold_slack_ns=0.033342
   cell_area_um2=1.5637e+06 wire_length_um=5.0939e+06

Before and after this round, from the whole sign-off runs and ``make check-targets``:

=================================== ====================== ======================
Figure                              eco-8                  eco-9
=================================== ====================== ======================
Sign-off verdict                    SIGNOFF PASS           SIGNOFF PASS
Offset pins within their window     11 of 13               13 of 13
dict_read, fast (ns)                -0.045 to +0.006       -0.043 to -0.007
Setup / hold, extracted (ns)        +0.268 / +0.033        +0.262 / +0.033
core_clk skew, slow / fast (ns)     0.566 / 0.275          0.566 / 0.267
Standard-cell area (um2)            1,562,146              1,562,235
Power on the workload (mW)          61.87                  61.93
=================================== ====================== ======================

Setup lost 6 ps at the slow corner. The worst path is the same on both databases, from
``u_core.u_dict.rdata_q[81]`` to the clock gate of dictionary set 188, and only its launch clock moved.
The new branch buffer's input hangs on ``clknet_2_0_0``, the register tree's quarter that clocks
``rdata_q``, so ``clkbuf_2_0_0_core_clk_core_regs`` drives 7 loads in place of 6 and 211.5 fF in place of
195.8 fF. From the slow-corner setup reports of the whole sign-off runs on eco-8 and on eco-9 (the
latter the clean checkout's run at ``a9851ab``)::

   eco-8   6  195.8252    0.0973    0.2081    2.1410 ^ clkbuf_2_0_0_core_clk_core_regs/X (sg13g2_buf_16)
   eco-9   7  211.5121    0.1034    0.2131    2.1459 ^ clkbuf_2_0_0_core_clk_core_regs/X (sg13g2_buf_16)

The buffer's delay grows by 5 ps, its slower edge adds 1.5 ps in the stages below, and the path's arrival
at the gate moves from 9.9324 to 9.9389 ns against the same required time. The capture clock comes down
another branch and does not move. Not run on eco-9: the offset sweep's re-extraction of a rebuilt branch,
which no round has run.

Tests: the last control survivor
================================

Mutant 105 opens trace bank 0's write hold under scan_en. It changes nothing at the chip's ports that a
bench run can see after the reset that must follow a shift on the stitched netlist, so only a look at the
SRAM write ports during the shift catches it (``runs/mutants.rst``, section "Mutant 105"). A checker bound
to the macros caught it, but sign-off's design check rejects a bench that reaches inside the design.

The fix puts the check into the SRAMs' own simulation models. ``tb/models`` holds a model of each kit SRAM
type, named under ``[[macro]]``, that behaves as the kit's and reports every write port edge while the
bench's package holds scan_en high. The ``test_mode`` run then fails on mutant 105::

   BENCH FAIL 1788.3 ns [SRAM writes held in scan shift] trc_chip_tb.dut.u_core.u_packer.g_bank[0].u_ram.
   u_macro: SRAM write at a clock edge with scan_en high

``make sram-models`` compares the models with the kit's on random traffic, and its fault target fails on
a write-through without its mask. The whole run of ``make signoff`` at ``a9851ab`` on the clean
checkout's eco-9 build ended ``SIGNOFF PASS`` with these models in every simulation.

=================================== ====================== ======================
Figure                              ``366042f``            ``a9851ab``
=================================== ====================== ======================
Control draw caught                 18 of 20               19 of 20
Survivors                           105, 108               108 (argued equivalent)
gatesim                             24 of 24               24 of 24
Power on the workload (mW)          61.93                  61.93
=================================== ====================== ======================

Mutant 108 stays a survivor in the tool's count, since its proof does not finish. The models are compared
with the kit's at three seeds of random traffic, not proved equal.
