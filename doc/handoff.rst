=============
Hand-off note
=============

Suni-TRC is a trace capture die in IHP SG13G2 with its own pad ring, implemented flat as the single level
``trc_chip``, and it is handed to the teams that put it into a package and onto the emulator board as the
views below. The ports, registers and functional behaviour are in :doc:`interface`, and the derivation of
the budgets and the floorplan is in the specification's Timing and floorplan section.

Every figure here names the run or database that gave it. The final database is run eco-18, route-7
with six post-route repairs, built on 12 flow threads. The clock, offset and area figures are those of
our target check on it (``make check-targets``), which passed every target, with 52.38% utilization
without the antenna diodes and hold cells at 0.80% of the cell area. The other figures are those of its
whole sign-off run (``make signoff``), which ended ``SIGNOFF PASS``.

.. contents::
   :local:
   :depth: 1

Views
=====

Every view is written into ``build/handoff`` from one database, ``build/flow/final.odb``, which the
post-route repair stage (``make eco``) writes. Nothing in the folder is edited by hand, and its
``README`` lists each file with the commit and the database's checksum.

==================== ==================================================================================
File                 Contents
==================== ==================================================================================
trc_chip.gds         layout streamed with the kit's cells and macros, with the seal ring and metal fill
trc_chip.lef         abstract LEF of the die
trc_chip.v           netlist, without fill cells, antenna diodes and bond pads
trc_chip_lvs.v       netlist of every cell, fill, diodes and bond pads included, with supply pins
trc_chip_pads.csv    one row per pad: instance, cell, port, edge, slot, bond pad and its centre in um
trc_chip_func.sdc    constraints of mode ``func``, as the timer resolved them
trc_chip_shift.sdc   constraints of mode ``shift``, as the timer resolved them
trc_chip_slow.lib    timing model at the slow corner (1.08 V, 125 C), mode ``func``
trc_chip_fast.lib    timing model at the fast corner (1.32 V, -40 C), mode ``func``
trc_chip_slow.spef   extracted parasitics, slow corner
trc_chip_fast.spef   extracted parasitics, fast corner
reports/             excerpts of the sign-off run's reports
SHA256SUMS           sha256 of every other file in the folder
==================== ==================================================================================

How the views are made
----------------------

``make handoff`` needs the GDS, so it runs ``make gds`` first if the database is newer. It then starts
OpenROAD four times on ``flow/handoff.tcl``, one session for each value of ``HANDOFF_VIEW``:

========= ==================================================================================
Session   Writes
========= ==================================================================================
physical  trc_chip.lef, trc_chip.v, trc_chip_lvs.v, trc_chip_pads.csv and trc_chip_func.sdc
slow      trc_chip_slow.lib, from the slow SPEF
fast      trc_chip_fast.lib, from the fast SPEF
shift     trc_chip_shift.sdc
========= ==================================================================================

The timing views take one corner a session. With the Liberty files of both corners loaded in one session,
the timing model written for the fast corner took the slow corner's delays. The constraints take one mode a
session as well, because a second ``read_sdc`` adds to the first instead of replacing it. They are written
as the timer resolved them, so the crossing bounds list their registers one by one and each file is
several megabytes. After the four sessions, make copies the GDS and the two SPEF files, writes the
``README`` and last the checksum list.

The timing models are written from the constraints of mode ``func`` without their driving cell on the
inputs (``sg13g2_buf_8``), since ``write_timing_model`` would count that cell into every arc, the clock
pads' arcs included, and the user's own board driver takes its place. Each model's arcs therefore start
at the pad pin with the input slew that the table is read at. On the fast model this took the
clock-to-output arcs of the readout 60 ps lower at the smallest slew than a model written with the driving
cell, and moved the probe inputs' setup and hold arcs by about 10 ps. The signed-off constraints in
``trc_chip_func.sdc`` keep the driving cell.

The SPEF files are the flow's own extraction of the final routes, written by the post-route repair stage.
They follow sign-off's extraction: the kit's extraction rules, capacitance scaled by 1.12 at the slow
corner and 0.88 at the fast one, and the technology LEF's cut resistance. On the second pass's routed
database the flow's extraction read the same worst setup path as sign-off to the picosecond (runs record
"Second full pass", section Sign-off of the routed database).

The pad list is taken from the database, not from the settings. For each pad cell (``sg13g2_IOPad*``,
supply pads included) the physical session finds the ``bondpad_70x70`` that touches it, requires the bond
pad's net to reach one of the pad cell's pins, and takes the port on that net as the signal. The edge and
the slot follow from the pad cell's place, with slots counted as the floorplan cuts each edge. The session
stops with an error if a pad cell stands off a slot, in a slot that ``pad_order`` plans for another pad, or
without exactly one bond pad, or if the number of pads differs from the plan. A trial run of the physical
session on the second pass's routed database (``build/flow/antenna.odb``, run route-3) wrote 82 pads in
104 slots, as planned: 27 on the north edge, 23 on the east, 12 on the south and 20 on the west. With two
output pads swapped in a copy of that database, it stopped on ``u_pad_rd_data_0 stands in slot 2 of the
east edge, which is planned for rd_data_1``.

Report excerpts
---------------

``make handoff-excerpts`` reads the folder that a sign-off run wrote (``SIGNOFF_OUT``, by default
``build/signoff/trc_chip``, the folder of ``make signoff``) and writes short excerpts into
``build/handoff/reports`` with ``flow/handoff_excerpts.py``:

- ``timing_summary.txt``, the worst setup and hold slack, TNS and the number of failing endpoints for every
  mode and corner of ``signoff/trc_chip.toml``;
- ``paths_MODE_CORNER.txt``, the first setup and hold path of each path group, with the clock tree pins
  left out;
- ``power.txt``, ``ir_drop.txt``, ``drc.txt`` and ``lvs.txt``, each with the check's items and notes, and
  the power figures, the drop on each supply net and the DRC markers by rule;
- ``index.txt``, the run's verdict, the checksum of its ``report.json`` and what each section holds.

A section whose report is missing or cannot be read stops the target with an error that names the
section and the file, and no excerpt is written. A section whose check the run left out (``--only``) is
written as ``not run``. The target then writes the checksum list again. ``make handoff`` removes the
excerpts, because they belong to the database that their run judged, so ``make handoff-excerpts`` runs
after it.

We tried it on the sign-off run of the second pass's routed database, which ran the timing and layout
checks only. It wrote the timing summary and the paths of both modes at all three corners, and marked
power, IR drop, DRC and LVS as not run. In a copy of that run's folder without
``timing/shift/fast_1p32V_m40C/hold.rpt`` it stopped on ``worst paths shift/fast_1p32V_m40C: ... hold.rpt
is missing``, and it also stopped on a slack that was not a number, on a path report cut short, and on a
``report.json`` that claimed that power had run.

Clocks and modes
================

The three clocks enter through ``sg13g2_IOPadIn`` pads and are asynchronous to each other in functional
use. Every port budget counts from the clock edge at the chip's clock pin.

========= ================= ========= ======== ======================= =====================
Clock     Pad               func      shift    Setup uncertainty (ns)  Hold uncertainty (ns)
========= ================= ========= ======== ======================= =====================
core_clk  south, slot 26    8.695 ns  40 ns    0.25                    0.05
probe_clk north, slot 0     10 ns     40 ns    0.30                    0.05
rd_clk    east, slot 12     20 ns     40 ns    0.50                    0.05
========= ================= ========= ======== ======================= =====================

The board's clock jitter must fit within this uncertainty, which is the only margin that the constraints
hold for it. Each cell and net is derated by 5% early and late at every corner.

Mode ``func`` holds ``test_mode`` and ``scan_en`` at 0, and mode ``shift`` holds both at 1 and runs all
three clocks at 25 MHz from one tester clock, in phase. Both modes keep the same bounds on the clock domain
crossings, because the scan flops time their functional inputs in every mode. There are no generated or
divided clocks.

On the final database (run eco-18, ``make check-targets``) the core_clk registers see 2.917 ns of
insertion from the pad at the slow corner and 1.326 ns at the fast one. The registers of each clock
spread as follows:

========== ========= ========= =======
Clock      Slow      Fast      Limit
========== ========= ========= =======
core_clk   0.559 ns  0.293 ns  0.6 ns
probe_clk  0.259 ns  0.098 ns  0.5 ns
rd_clk     0.256 ns  0.094 ns  0.5 ns
========== ========= ========= =======

The worst clock pin slew, sign-off's figure for the whole run, is
114 ps at the typical corner.

Scan test
=========

The chip has twelve scan chains of muxed scan flops (``sg13g2_sdfrbpq_1``), each inside one clock domain.
Chain k takes its input on ``probe_data[k]`` and gives its output on ``rd_data[k]``, so scan needs only the
``test_mode`` and ``scan_en`` pads beyond the functional ones. Chains are stitched by location after
placement.

A tester shifts the chains as follows.

1. Drive ``test_mode`` and ``scan_en`` high and keep them static. With ``test_mode`` high, ``rd_data[11:0]``
   show the chain outputs, the three resets bypass their synchronizers, and every clock gate passes its
   clock while ``scan_en`` is high. SRAM writes are held off while ``scan_en`` is high.
2. Pulse ``rst_n`` low for at least one tester cycle and hold it high while shifting. In test mode the pad's
   reset reaches every flop directly, so ``rst_n`` low clears all chains.
3. Run ``core_clk``, ``probe_clk`` and ``rd_clk`` from one 40 ns tester clock, in phase.
4. Drive chain k's bit on ``probe_data[k]`` 1.0 to 10.0 ns after each rising edge, and strobe
   ``rd_data[k]`` 30 ns after it. The output holds until 2 ns after the next edge.

A chain of length L shows on ``rd_data[k]`` the bit driven L cycles earlier, so a full load takes as many
cycles as the longest chain. ``make scan-shift`` simulates exactly this sequence on the final netlist
(``checks/scan_shift/scan_shift_tb.sv``), with ``probe_valid``, ``probe_cfg`` and ``rd_rdy`` held low.

================ ========== ================== ================ =======
Chain            Clock      Scan input         Scan output      Flops
================ ========== ================== ================ =======
0, 2, 4, 6, 8    core_clk   probe_data[k]      rd_data[k]       1,137
1, 3, 5, 7       core_clk   probe_data[k]      rd_data[k]       1,136
9, 10            probe_clk  probe_data[k]      rd_data[k]       626
11               rd_clk     probe_data[11]     rd_data[11]      43
================ ========== ================== ================ =======

``flow/check_scan.tcl`` reads the lengths by following each chain back from its output mux to its
``probe_data`` pad, and it read those above on the stitched database from which eco-18 was built. The 12
chains hold all 11,524 scan flops, and a full load takes 1,137 cycles, 45.5 us at 40 ns. The same check
on the final database (``make final-scan-check``, run eco-18) read the same lengths.

``make scan-shift`` shifts a pattern through all twelve chains of the final netlist in Icarus with the
kit's cell models. It requires every chain to return the pattern with no unknown bit and no SRAM to see a
write enable at any shift edge, so that a shift keeps the dictionary and trace contents. On the netlist of
eco-18 every chain returned the pattern, and no SRAM saw a write enable.

Capture cycles (``test_mode`` high, ``scan_en`` low) are not a mode of the constraints, so the hand-off
makes no timing claim for them.

Board interfaces
================

The board must drive and accept the ports within these windows.

=============================== =========== =========================================================
Interface                       Clock       Board's side
=============================== =========== =========================================================
probe_data, probe_valid,        probe_clk   each input changes no earlier than 1.0 ns and settles no
probe_cfg                                   later than 5.0 ns after the rising edge
rd_rdy                          rd_clk      changes no earlier than 2.0 ns and settles no later than
                                            9.0 ns after the rising edge
rd_data, rd_valid               rd_clk      a beat settles within 12 ns of the edge that launches it
                                            and holds until 2 ns after the next edge, at which the host
                                            samples it with at most 8 ns of setup and 2 ns of hold
rst_n                           none        asynchronous, low for at least 100 ns
test_mode, scan_en              none        static, 0 in functional use
probe inputs, rd_rdy (shift)    all, 40 ns  driven 1.0 to 10.0 ns after the edge
rd_data, rd_valid (shift)       all, 40 ns  strobed 30 ns after the edge, held until 2 ns after the next
=============================== =========== =========================================================

Each window is at the chip's pins, with the clock edge at the chip's own clock pin, and holds the board's
device and trace terms.

The readout outputs are ``sg13g2_IOPadOut16mA`` pads and every timing figure for them is taken with a
10 pF board load on each of ``rd_data`` and ``rd_valid``. A heavier load is not covered. The 10 pF lies
above the pad's own capacitance and slew limits (2.1 pF, 1.2 ns), though within its delay tables, and
sign-off accepts it at these pins with that reason. The inputs and clock pads are timed as driven by a
strong driver (an ``sg13g2_buf_8``), and carry no board load.

At the fast corner a readout output can reach its pin less than 2 ns after rd_clk, so the repair stage
puts delay cells in front of an output pad wherever the fast corner needs them to hold the 2 ns minimum.
The probe inputs' hold is met by delay cells at the input registers, against probe_clk's insertion.

The slack against these windows, in mode ``func``, is below, written by ``make offset-table`` from the
final database (run eco-18) with its extracted parasitics. It follows sign-off's extraction and corner
scaling. Sign-off's slack check on the same database gave these ports
no negative slack, with the rest of the design.

.. include:: interface_slack.rst

A readout beat therefore settles 4.43 ns inside its 12 ns at the slow corner, and at the fast corner it
changes 100 ps after the 2 ns hold that the host needs (``rd_data[6]``). The probe inputs' hold is
tightest at the slow corner (76 ps, at ``probe_data[1]``).

Power and IR drop
=================

The core runs from VDD and VSS, the pad ring's drivers from IOVDD and IOVSS. The timing covers VDD from
1.08 V to 1.32 V and IOVDD from 3.0 V to 3.6 V (the kit's slow and fast corners). The ring holds seven VDD,
seven VSS, five IOVDD and five IOVSS pads, placed as ``trc_chip_pads.csv`` lists them. The east edge has
I/O supply pads only, two pairs among the readout outputs.

Power is sign-off's figure for the bench's sustained workload (100 M vectors/s with repeats in one set)
on the final netlist with its parasitics, at the typical corner, in mode ``func`` at the signed-off clock
periods. The static IR drop is computed at that power with the supply fed at the VDD and VSS pads'
TopMetal2 pin shapes. It leaves out the pads' own current, and IOVDD and IOVSS are not analysed, because
they feed no logic cell or macro. The limit is 3% on each rail. Since the chip is one level, the whole
limit belongs to it and the package's drop is on top.

The whole sign-off run on the final database (run eco-18) gave these figures:

===================== =========================== ============================================================
Figure                Value                       Split
===================== =========================== ============================================================
Total power           61.28 mW                    internal 30.13, switching 31.12, leakage 0.03 mW
By group of cells                                 clock 23.80, pads 19.60, sequential 8.18,
                                                  combinational 7.73, macros 1.96 mW
Static drop on VDD    4.69 mV                     0.39% of 1.2 V
Static drop on VSS    4.37 mV                     0.36%
===================== =========================== ============================================================

Planned against achieved offsets
================================

The macro clock pins run on early branches of the core_clk tree, so that the SRAM read captures and the
data-in holds gain margin. An offset is the pins' clock latency minus the mean latency of the core_clk
registers, negative meaning earlier, and each must lie within 150 ps of its plan at both corners.
``make check-targets`` measures them on the final database with the same extraction as sign-off.

=========== ================================================= ========
Group       Pins                                              Plan
=========== ================================================= ========
dict_read   A_CLK of the four dictionary ways                 -0.15 ns
dict_write  B_CLK of the four dictionary ways                 -0.10 ns
store       A_CLK of the four trace banks and the signature   -0.15 ns
            RAM
=========== ================================================= ========

On the final database (run eco-18, ``make offset-table``) the groups landed as below, in ns. All
thirteen pins lie within their window at both corners. The closest to the window's late edge are bank2
and bank1 A_CLK at the fast corner, 18 and 19 ps inside it. The offset sweep in the specification's
Timing section puts every pin inside its timing window. There the closest are bank0 at the fast corner,
32 ps from its control hold edge, and the signature RAM at the fast corner, 33 ps from its data hold
edge.

=========== ======== ==================== ====================
Group       Plan     Slow                 Fast
=========== ======== ==================== ====================
dict_read   -0.15    -0.168 to -0.066     -0.072 to -0.024
dict_write  -0.10    -0.167 to -0.115     -0.071 to -0.058
store       -0.15    -0.238 to -0.057     -0.102 to -0.018
=========== ======== ==================== ====================

Open and waived items
=====================

Every check that sign-off runs and that does not pass stands in ``signoff/pending`` with its figure and its
reason, and every target of our own in the same file under its own key. The hand-off carries the
pending list of the final run as it stands.

The whole sign-off run on the final database (``make signoff`` at ``db4bc9c``, run eco-18, folder
``build/signoff/trc_chip``) ended ``SIGNOFF PASS trc_chip: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``. Our own checks in the same ``make signoff`` passed, the target check and the two
layout rule checks among them, and every fault target failed its check as it must. The pending list is
empty. ``doc/signoff`` holds the short excerpts of the whole run's reports that ``reports/`` carries in
full.

No release run was made on eco-18. ``make`` does not yet rebuild a database exactly from another folder
(README, Status), so eco-18 is not released. Release 1.3, on run eco-9, is the last release. Its GDS has
the core ring's rails 3 um apart and the fill pieces with necks, which break TM2.bR and the maximal deck's
fill rules on this build's layout (``runs/kit_rules.rst``).

Sign-off accepts some conditions by a written reason in ``signoff/trc_chip.toml``, and these are not
failures:

- The 10 pF board load of the readout outputs lies within the pad's delay tables but above its pin limits,
  so those pad pins' load is held to the tables' range and their slew is not judged.
- The scan enables and scan inputs are wired after placement, and the stitch stage rebuilds the test-mode
  muxes in front of ``rd_data[11:0]`` on the chains' last flops. The netlist is compared with the RTL with
  ``scan_en`` and ``test_mode`` held at 0.
- Each clock domain crossing is listed with its scheme: the Gray-coded FIFO pointers through two-flop
  synchronizers, the reset synchronizers, the reset bypass in test mode, and the FIFO words qualified by the
  synchronized write pointer.

The DRC of the kit allows no waiver. Sign-off notes the kit's own ``Pad.fR`` markers, where the kit's bond
pad meets its I/O cell, and does not count them, and ``reports/drc.txt`` lists them with the others. The
antenna check cannot judge the inputs of ``bondpad_70x70`` and ``sg13g2_IOPadOut16mA``, whose LEF gives no
gate area.

Sign-off runs the kit's main deck and density, and leaves out the maximal deck on a die of this size. Two
own checks stand in for what it leaves out: ``make fill-rules`` runs the maximal deck's 30 fill rules on
the GDS's fill, and ``make topmetal2-space`` holds TM2.bR, which the kit's deck runs but does not flag
between two wide rails. On eco-18 both found nothing. The maximal deck's other rules have run only in
fourteen windows of route-7's layout (``runs/kit_rules.rst``).

The routing check holds the signal wires to Metal5 by two goals, no signal wire on TopMetal1 or
TopMetal2, and on the final database they read
0 um on both.

Known weaknesses
================

- The longest scan chain holds 1,137 flops, where the plan expected about 700, because the design has
  11,524 flops against the plan's estimate. A full load takes 45.5 us at 40 ns.
- Only shift is timed in test mode. Capture cycles have no constraints of their own.
- The timing models are written in mode ``func`` only. A user of ``shift`` times with the netlist, the
  SPEF and ``trc_chip_shift.sdc``.
- The macro clock branches spread across their pins once routed, far more than the tree stage estimated.
  The post-route repairs set them again on the routed wires, and the final database took six repairs.
  The first sets the macro clock pins on the extracted routes and repairs timing, and the later ones set
  the late macro pins by their pin buffer's size or tap net and share tie cells. The fourth takes the
  delay cells that serve a scan input off their driver's functional loads, and the fifth feeds the
  trigger_enable clock gate's slew buffer from the nearest tree net above it. Both were written for an
  earlier database. On this one the fourth moved the functional loads of five delay cells, and the fifth
  found no slew buffer and changed nothing. The sixth, in mode shift, gives a scan input short of hold a
  delay cell at its pin.
- The post-route repair routes in rounds that end clean, but each round routes every net on a macro pin
  again (DRT-1010).
- core_clk skew at the slow corner is 0.559 ns against 0.6.
- The cell count is 54% above the first estimate (specification, Size).
- In one of four trial runs on the second pass's database, the fast session stopped after
  ``write_timing_model`` had written a complete file, with ``invalid command name "f/trc_chip_fast.lib"``.
  The file equalled those of the three runs that ended cleanly, and the error did not come back. make stops
  on it, so a repeat of ``make handoff`` is the remedy.

The bench simulates the SRAMs on models of its own (``tb/models``), which behave as the kit's models and
fail a run on any SRAM write while scan_en is high. The bench therefore catches a trace bank's write
hold under ``scan_en`` stuck open, and the scan shift simulation checks the same hold on the final netlist.
``make sram-models`` compares the models with the kit's on random traffic. The parser queue's room rests
on the traffic rates with about one word of margin (runs record "Mutation runs", section Parser queue
and legal traffic).
