# Suni-TRC

Suni-TRC is a trace capture die for emulator boards in IHP SG13G2 with a pad ring. It takes one 32-bit probe
vector per probe_clk cycle, compresses the stream against a 2,048-entry four-way dictionary held in four
two-port SRAMs, packs hit tokens and literals into a 2,048-word trace ring of four single-port SRAMs, keeps
eight MISR signatures per window in a ninth SRAM, and drains trace, dictionary and signatures to the host on
a 16-bit valid/ready port in rd_clk. The core runs at 115 MHz. The chip is one flat level, `trc_chip`, so
flat timing is what sign-off times.

![Routed trc_chip](doc/images/routed.png)

The picture is the routed design of the final database (run route-5 and its three post-route repairs,
eco-5, eco-7 and eco-8): dictionary ways in the south-west around their lookup channel, trace banks and
the signature RAM in a column under the north edge on the east side, the pad ring around the core.

## Status

The design is signed off. The whole sign-off run on the final database ended `SIGNOFF PASS` with 30
checks passed, both modes, all three corners, goals and record among them. One target of our own stays
open: two of the thirteen macro clock pins land 2 and 6 ps past their offset window at the fast corner.

RTL freeze is declared at commit `d296596` (one clock gate per dictionary set); an RTL change after it
needs a reason from a report, a review or a failing test, named in its commit. The outline was fixed at
freeze for 52% in the routed design: core 2,100 x 2,646 um, die 2,860 x 3,402 um (specification,
Floorplan).

The final database is `build/flow/final.odb`, run eco-8: route-5 (the whole flow rebuilt from synthesis,
scripts of commit `a41b76f`) with three post-route repairs, eco-5, eco-7 and eco-8, each on the one
before's extracted routes (scripts of commit `e0f1e11`, 6 threads). `make` runs the three repairs in turn
(`ECO_PASSES = 1 2 3`). Its GDS is filled by `flow/fill.py` of commit `e0f1e11`. The figures below come
from commit `4317ee2`, whose flow scripts are those of `e0f1e11`. The closure work is recorded by class
in `runs/closure.rst` and the runs in `runs/runs.rst`.

What closed in this round:

- Layout density. The fill now draws Metal2 and Metal3 pieces down to the kit's 1.0 um at 0.42 um, and
  the sparsest Metal2 window went from 23.4% to 28.6% (our own window count). DRC passes every main rule
  and density window.
- Utilization. A later repair lets one tie cell drive up to four tied pins within 20 um, which removed
  4,019 of the 6,216 tie cells (29,178 um2). The routed design is at 52.49% with the antenna diodes
  (sign-off's count and our floorplan check) and 52.46% without them.
- Offsets. The second repair set way2's B_CLK and bank1's A_CLK by taking their pin buffers away, and
  way1's and way3's A_CLK by pin buffer size. Eleven of the thirteen pins are within 150 ps of their plan
  at both corners, against nine on eco-5.
- Post-route repair of a repaired database. Two faults stopped every later repair so far: a changed net
  that the incremental global route left without guides got guides over its pins' box, which sent a clock
  net across way1 on Metal4 into the SRAM's supply straps, and the kept nets had no guides, so the rounds
  could neither find nor move the wires beside a violation. Both are mended, and eco-7 and eco-8 routed
  clean in one and two rounds.
- Hold. The bypassed B_CLK came out later than estimated and cost 1 ps of hold on way2's B_ADDR[0] in
  eco-7; the third repair mended it with one hold buffer.

### Release 1.1 and hand-off views

This is release 1.1, the commit of main tagged `v1.1`, the first release that is signed off. The release
run, `signoff run signoff/trc_chip.toml --release` on the final database and GDS (folder
`build/signoff/release`, code of commit `4317ee2`), ended `SIGNOFF PASS trc_chip: 30 passed; not
applicable: frozen, rebuilt, levels, faults`. It was run on this machine's build, not on a clean checkout
with an empty build folder. Release 1.0 (tag `v1.0`, run eco-5) was not signed off; its record stays in
`doc/release-notes.rst`. The one open target of our own, the two dict_read pins, stands in
`signoff/pending` and below with its best figure.

`make handoff` wrote the views from the final database (run eco-8, database sha256 `7d9f915b...3ab5`)
at commit `ea373b0`, on the clean checkout's build, with the timing models written without the input
driving cell. `doc/handoff.rst` describes each view and how it is made, and `doc/signoff` holds the short
excerpts of the whole run's reports made on this machine's build at `4317ee2`.

| View | Contents | sha256 |
|---|---|---|
| `trc_chip.gds` | filled, sealed layout | `7af844e93656388f495f0146fe3070c6a818a8254dec2e837629bc06170e411f` |
| `trc_chip.v` | netlist for simulation, without fill, diodes and bond pads | `54ad4a5d502d5263e998f76d0c81c3eb78fe0823b1d423fd104401c80d834937` |
| `trc_chip_lvs.v` | netlist of every cell with supply pins, for LVS | `e20ec4d521edce2b7b5a75d96bd4d5e2d5a581c84cadbaf19746ddcc760190fa` |
| `trc_chip_func.sdc` | constraints of mode func as signed off | `68ba3a4ffbcc53c1cf4d23cdd582053bde6d8aaa622158533075640a34f080f0` |
| `trc_chip_shift.sdc` | constraints of mode shift as signed off | `09256bfd61269fb5fa57639c458dfc79934159952c52e9622b419423d8bcfb6c` |
| `trc_chip_slow.spef` | parasitics, slow corner | `113630aad19016fa889740f8d6fa9d796239f365ccdb8acad12e8c2a7ad2bf8f` |
| `trc_chip_fast.spef` | parasitics, fast corner | `839eb1ce7e093eed18037f8af9b62ce85faca2e5ab7fa707e455296ea51d97b1` |
| `trc_chip.lef` | abstract LEF | `4b14e6b5b05b9c090bc7b0af4a8bbb2dd30f35a2729b9fe99e295a542f13a74a` |
| `trc_chip_slow.lib` | timing model, slow corner, mode func | `f68a2fa9dff0146d93a78cef875dd6125f7df23a28f89b5956002a137a639baa` |
| `trc_chip_fast.lib` | timing model, fast corner, mode func | `417b12922d6e0b592a693b58cfed5351f375b183a260a1b915251b3115aef009` |
| `trc_chip_pads.csv` | pad list: name, edge, slot, bond-pad centre | `ef8beb695fbb41c6fff2ef51ac9d36410487824896ff6efd8fd928e882d1dcff` |

### Figures of the final database

Timing, power and IR figures are sign-off's (the whole run below), the clock and area figures our target
check (`make check-targets`) on the same database.

| Target | Required | Measured | Status |
|---|---|---|---|
| Core clock, setup at the slow corner | met at 8.695 ns | +0.268 ns (func), +2.578 ns (shift) | met |
| Hold at the fast corner | met | +0.033 ns (func), +0.045 ns (shift) | met |
| Throughput | 100 M vectors/s without loss | `FIGURE sustained_mvps 100` | met in RTL simulation |
| F to TOK latency | 5 core cycles | 5, asserted in `trc_core` | met in RTL simulation |
| Utilization | 52% within 1 point | 52.49% with the antenna diodes (sign-off and our floorplan check), 52.46% without (our target check) | met |
| Signal layers | Metal1 to Metal5 | no signal wire above Metal5 | met |
| core_clk insertion from the pad | 3.5 ns | 2.930 ns slow, 1.285 ns fast | met |
| Skew, unplanned core_clk sinks | 0.6 ns | 0.566 ns slow, 0.275 ns fast | met |
| Skew, probe_clk and rd_clk | 0.5 ns | probe_clk 0.248 / 0.104 ns, rd_clk 0.336 / 0.180 ns (slow / fast) | met |
| Offsets within 150 ps of plan | dict_read -0.15, dict_write -0.10, store -0.15 ns | 11 of 13 pins met, see the table below | missed at fast by 6 ps |
| Hold and delay cells | under 8% of cell area | 0.88% | met |
| Power on the workload | reported | 61.87 mW at typical | reported |
| IR drop per rail | within 3% | VDD 0.40%, VSS 0.35% | met |
| Bench run time | under 40 s for all runs | 18.8 s of simulation (`rtl_simulation_s` of the whole run) | met |

Planned against achieved offsets, generated by `make offset-table` on the final database
(`doc/offset_table.md`, ns):

| Group | Plan | Slow corner | Fast corner | Verdict |
|---|---|---|---|---|
| dict_read (A_CLK of the ways) | -0.15 | -0.128 to -0.041 | -0.045 to +0.006 | way1 and way3 missed at fast |
| dict_write (B_CLK of the ways) | -0.10 | -0.128 to -0.047 | -0.045 to +0.008 | met |
| store (A_CLK of banks and signature RAM) | -0.15 | -0.226 to -0.151 | -0.108 to -0.074 | met |

way1 and way3 A_CLK sit at +0.002 and +0.006 ns at the fast corner, where the window ends at 0.00, and
at -0.054 and -0.041 ns at slow. Both hang on one tree net, `clknet_3_1_0`, with the B_CLK pins of the
same two ways, whose plan is 50 ps later and which meet it. The net's driver sits north of way1 and the
pin buffers in the lookup channel south of it, so the routed branch runs about 830 um round way1's east
end where the straight distance is about 330 um, and arrives 92 ps after the driver at slow. Each pin is
at its best pin buffer size. The next step is a branch of their own from the level above, routed to the
channel, which the later repairs leave out because two retaps in eco-5 came out 0.15 ns later than
judged (`runs/closure.rst`, section "The two late dictionary read pins"). The offset sweep
(`spec/offset_sweep.rst`) puts both pins about 0.1 ns inside their timing windows.

### Clean checkout

We cloned main at `0821dac` into a fresh folder with no build folder and ran `make signoff` with 6 flow
threads. Every stage came out byte-identical to the stage-by-stage build of eco-8, from `synth.v` through
`final.odb` (sha256 compared at each stage; the GDS differs only in its stream time stamps). The make was
stopped as its sign-off run started, the checkout was pulled to `ea373b0`, which changes no input of the
flow, and `make signoff` ran again on the same build:

- The whole sign-off run with `--record` ended `SIGNOFF PASS trc_chip: 29 passed` (record is written, not
  compared, in a recording run), and `runs/signoff.csv` came out unchanged.
- The own checks passed, fault targets included, except `check-targets`, which fails on the two
  dict_read pins in `signoff/pending`, so the make exited with an error.
- The release run on the same checkout and build, `signoff run --release`, ended `SIGNOFF PASS trc_chip:
  30 passed`.

A routed trial on eco-8 (run eco-9, scratch script, not in make) gave way1 and way3 A_CLK a branch of their
own from `clknet_2_0_0`, one `sg13g2_buf_16` beside its driver. It routed clean in one round, and our
target check passed every target on it: dict_read -0.120 to -0.058 ns at slow and -0.043 to -0.007 ns at
fast, core_clk skew 0.566 / 0.267 ns, hold cells 0.88%, utilization 52.47%. Its sign-off run was not
made. Putting this step into the post-route repair is the next change.

### Sign-off

`make signoff` ran `signoff run signoff/trc_chip.toml` on the final database and GDS (folder
`build/signoff/trc_chip`, commit `e0f1e11` with the fault target change of `4317ee2` not yet in) and ended
`SIGNOFF PASS`:

- Passed (30): lock, design, size, bench, structure, crossings, equiv, coverage, mutants (100% and 90%
  of the control mutants), gatesim (24 items on the synthesized and the final netlist), rtl, placement,
  macros, grid, routing, antenna, power (61.87 mW on the workload at typical), ir (VDD 0.40%, VSS
  0.35%), drc (main rules and density, no violation), lvs (25 items), corners, parasitics, slack,
  clocks, electrical, sdc, constrained, exceptions, goals and record. Not applicable: frozen, rebuilt,
  levels, faults.
- The timing figures of the run: setup +0.268 ns (func, slow), +2.578 ns (shift, slow); hold +0.033 ns
  (func, fast), +0.045 ns (shift, fast); worst clock pin slew 127 ps at typical.
- `runs/signoff.csv` holds eco-8's figures. `make signoff` does not record, so they were written by
  `signoff run --record` with every check but drc and lvs (folder `build/signoff/record`, 27 passed,
  `SIGNOFF PARTIAL` as any run with `--only`), on the same database and the same day; drc and lvs add no
  figure to the file. The record check of the whole run compared eco-8 with eco-5's record and passed.

The configuration leaves out the kit's extra DRC rules (`[decks] extra_rules = false`), as a release of
over 10,000 cells does; the main rules and density stay.

Our own checks in the same `make signoff`, on the same database: the floorplan check (utilization 52.49%,
pass), the scan chain check (pass), the scan shift simulation of all twelve chains on the final netlist
(`make scan-shift`, all pass), the four-state reset simulation on the RTL and on the final netlist
(`make reset-sim`, `reset-sim-final`, both pass), and the target check, which fails only the dict_read
offsets at the fast corner (listed in `signoff/pending`). Every fault target fails its check as it must;
the target check's fault had planted nothing on eco-8 (way 0's two ports share one arrival there), so it
now makes way 0's B_CLK pin buffer a delay cell, and `make check-targets-fault` passes with it.

What was not run: `make signoff` on a clean checkout with an empty build folder. The final database was
built by the committed scripts stage by stage on this machine, the repairs in build folders of their own,
and the whole flow from synthesis takes about four and a half hours here.

Known weaknesses:

- Two dict_read pins miss their offset window at the fast corner by 2 and 6 ps (see above).
- core_clk skew at the slow corner is 0.566 ns against 0.6, 30 ps more than before the last repair.
- The plan of the store group, -0.15 ns, lies 5 ps past the hold edge of bank 3's data inputs at the slow
  corner in the offset sweep; the routed pins keep 55 ps.
- Each routing round of a post-route repair reroutes every net on a macro pin, because the router cannot
  read back its own off-grid macro pin access (DRT-1010).
- The clock step's estimate of a pin whose buffer keeps its size reads a few ps early (way3: +0.002 judged,
  +0.006 routed), and a bypassed branch comes out later than estimated, which needs the third repair.
- Mutant 105 (a trace bank's write hold under scan_en) survives; no run that must also pass on the scan
  netlist can show it. The scan shift simulation checks that hold on the final netlist instead, for all
  nine SRAMs. Mutant 108 is equivalent, argued in `runs/mutants.rst`.
- The parser queue's room rests on the traffic rates with about one word of margin, and fails if rd_clk
  runs faster than about 16 ns.
- The port table says scan_en acts only while test_mode is high; the RTL and netlist act on it whatever
  test_mode is.
- Scan chains hold 1,135 flops against the plan's 700 or so, and capture cycles (test_mode 1, scan_en 0)
  are in no constrained mode.
- 13 leaf buffers of the core_clk tree drive nothing, left from taking the macro pins off the tree.
- The offset plans are written out in `clock_tree.tcl`, `eco.tcl`, `check_targets.tcl` and
  `offsets.tcl`, not in one file.
- The cell count is 54% above the estimate (specification, Size).

## Layout of the repository

| Folder | Contents |
|---|---|
| `spec/` | the specification, unit interfaces, timing and floorplan derivation, model notes |
| `doc/` | interface note, design review table, layout pictures |
| `rtl/` | SystemVerilog, one module per file, top `trc_chip` |
| `tb/` | the self-checking bench and its own reference model |
| `model/` | Python reference model and decoder, Murphi models |
| `constraints/` | the SDC for modes `func` and `shift` |
| `flow/` | synthesis settings and the Tcl stages of the physical flow |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and run records |

## Building

The tools are the ones installed on the project's machines: OpenROAD-flow-scripts with the IHP SG13G2
platform, Yosys with read_slang, Verilator, OpenROAD, KLayout, Python 3 with pytest, and the `signoff`
command, which is the project's sign-off. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make synth` | ORFS synthesis to `build/flow/synth.v` |
| `make place` | floorplan, pad ring, macros, scan flops, power grid, global and detailed placement |
| `make place-check` | holds the placed database to the floorplan and scan targets |
| `make stitch`, `clock-tree`, `repair`, `shift-hold`, `global-route`, `route` | the stages after placement, each from the previous database |
| `make eco` | three post-route repairs in turn, each: extraction, the macro clock pin step, tie cell sharing (from the second) and repair on the extracted parasitics, routing rounds until the router ends clean |
| `make gds` | streams the routed design with the kit's cells and macros, adds the seal ring and fill |
| `make handoff` | GDS, abstract LEF, Liberty and SPEF at both corners, netlist and the constraints of both modes in `build/handoff` |
| `make signoff` | the whole chip to GDS, `signoff run` on every check, and our own checks |
| `make check-targets` | the targets that sign-off does not measure, on the routed database |
| `make offset-table`, `offset-sweep` | planned against achieved offsets and the offset sweep, into `doc/` and `spec/` |
| `make handoff-excerpts` | short excerpts of a sign-off run's reports into `build/handoff/reports` |
| `make scan-shift`, `reset-sim`, `reset-sim-final` | scan shift simulation of every chain with the SRAMs' write hold, four-state reset simulation on the RTL and on the final netlist |
| `make place-groups` | worst placed path of each timing group |
| `make bench` | all bench runs in Verilator |
| `make model-test` | reference model tests |
| `make model` | Murphi models and their mutants, outside CI |
| `make ci` | what CI runs |

The test command that CI runs is `make ci`: the reference model tests, `signoff run signoff/trc_chip.toml
--only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan check and the early
sign-off on the placed database. The own checks with a fault target (`place-check-fault`,
`scan-check-fault`, `check-targets-fault`, `scan-shift-fault`, `scan-shift-hold-fault`, `reset-sim-fault`,
`reset-sim-final-fault`, `gds-check-fault`) pass only when the check fails on a planted fault.

`build/` holds every result and is not part of the repository.
