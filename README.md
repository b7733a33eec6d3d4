# Suni-TRC

Suni-TRC is a trace capture die for emulator boards in IHP SG13G2 with a pad ring. It takes one 32-bit probe
vector per probe_clk cycle, compresses the stream against a 2,048-entry four-way dictionary held in four
two-port SRAMs, packs hit tokens and literals into a 2,048-word trace ring of four single-port SRAMs, keeps
eight MISR signatures per window in a ninth SRAM, and drains trace, dictionary and signatures to the host on
a 16-bit valid/ready port in rd_clk. The core runs at 115 MHz. The chip is one flat level, `trc_chip`, so
flat timing is what sign-off times.

![Routed trc_chip](doc/images/routed.png)

The picture is the routed design of the final database (runs route-5 and eco-5):
dictionary ways in the south-west around their lookup channel, trace banks and the signature RAM in a
column under the north edge on the east side, the pad ring around the core.

## Status

The design is not signed off. RTL freeze is declared at commit `d296596` (one clock gate per dictionary
set); an RTL change after it needs a reason from a report, a review or a failing test, named in its commit.
The outline was fixed at freeze for 52% in the routed design: core 2,100 x 2,646 um, die 2,860 x 3,402 um
(specification, Floorplan).

The final database is `build/flow/final.odb`, run eco-5: the whole flow rebuilt from synthesis on a clean
build folder (route-5, the same figures as the third pass's route-4) with one post-route repair (scripts
of commit `a41b76f`, 6 threads). Its GDS is filled by `flow/fill.py` of commit `26f0bdb`. The closure
work is recorded by class in `runs/closure.rst` and the runs in `runs/runs.rst`.

What closed in this round:

- Setup and hold. The repair no longer adds buf_1 cells, which had cost eco-4 0.39 ns once routed. eco-5
  ends at +0.255 ns of setup and +0.004 ns of hold, extracted.
- Electrical. Macro pins whose slew or load lies near their limit get a buffer beside the pin before the
  routing rounds, since every round routes the macro pin nets again. No pin misses its limit.
- Clock slew. The rd_clk reset synchronizer's flops, 1.1 mm from their leaf buffer, get a buffer of their
  own. The worst clock pin slew is 127 ps at typical (limit 150).
- Layout. LVS passes on the final GDS, and DRC passes every rule but one Metal2 density window.
- The four-state reset simulation now also runs on the final netlist (`make reset-sim-final`).

### Release 1.0 and hand-off views

This is release 1.0, the commit of main tagged `v1.0`. It is not signed off: the whole sign-off run ended
`SIGNOFF OPEN` on one DRC density window, and the release run (`signoff run --release`, folder
`build/signoff/release`, on the same database and GDS) ended `SIGNOFF FAIL` with 29 checks passed, the
record among them, and drc failed on the same window, since a release allows no pending row. The open
items below stand with their best figures, and `doc/release-notes.rst` says the same in short.

`make handoff` and `make handoff-excerpts` wrote the views from the final database (run eco-5, database
sha256 `17b62790...8c24`) at commit `800eee2`, whose code the release commit carries unchanged.
`doc/handoff.rst` describes each view and how it is made, and `doc/signoff` holds the short excerpts of
the whole run's reports.

| View | Contents | sha256 |
|---|---|---|
| `trc_chip.gds` | filled, sealed layout | `7059aa5e8d5305a8930f96140a21b3fc882eeed6a9961d4ed97251739cdcc906` |
| `trc_chip.v` | netlist for simulation, without fill, diodes and bond pads | `699193a9bc2228fe0be41759ad04289ffb14c782a07d9410a2872aed27e8ab64` |
| `trc_chip_lvs.v` | netlist of every cell with supply pins, for LVS | `0c05789ada55ac015475dbb64c18d1e118af56b144afb28565a3eaf465a61ea2` |
| `trc_chip_func.sdc` | constraints of mode func as signed off | `68ba3a4ffbcc53c1cf4d23cdd582053bde6d8aaa622158533075640a34f080f0` |
| `trc_chip_shift.sdc` | constraints of mode shift as signed off | `09256bfd61269fb5fa57639c458dfc79934159952c52e9622b419423d8bcfb6c` |
| `trc_chip_slow.spef` | parasitics, slow corner | `275c4e67dfce91214a86a92ba156c35a5f37115db0faf3667993cd0a33c41d27` |
| `trc_chip_fast.spef` | parasitics, fast corner | `e4877ba477174c41185c4fc925343b97c2de97463a5b810009e3ef1efab76aea` |
| `trc_chip.lef` | abstract LEF | `0e92746daed01ab4f6a62403296d151f4018719a13c2a0204dc61d5650b4807d` |
| `trc_chip_slow.lib` | timing model, slow corner, mode func | `ee9e54ed4f8086a97c289a62efb41045fb2de300aa87407ee69f2c78ab3579b3` |
| `trc_chip_fast.lib` | timing model, fast corner, mode func | `f319d7b67d7a9d012b954b34b2d8096100e1efec8a3728acd5a2eab4fbcf7d28` |
| `trc_chip_pads.csv` | pad list: name, edge, slot, bond-pad centre | `ef8beb695fbb41c6fff2ef51ac9d36410487824896ff6efd8fd928e882d1dcff` |

### Figures of the final database

Timing figures are sign-off's (the whole run below), the clock and area figures our target check (`make
check-targets`) on the same database.

| Target | Required | Measured | Status |
|---|---|---|---|
| Core clock, setup at the slow corner | met at 8.695 ns | +0.255 ns (func), +2.599 ns (shift) | met |
| Hold at the fast corner | met | +0.004 ns (func), +0.018 ns (shift) | met |
| Throughput | 100 M vectors/s without loss | `FIGURE sustained_mvps 100` | met in RTL simulation |
| F to TOK latency | 5 core cycles | 5, asserted in `trc_core` | met in RTL simulation |
| Utilization | 52% within 1 point | 52.98% without the antenna diodes (our target check), 53.01% with them (sign-off's count and our floorplan check) | missed by 0.01 point with the diodes |
| Signal layers | Metal1 to Metal5 | no signal wire above Metal5 | met |
| core_clk insertion from the pad | 3.5 ns | 2.891 ns slow, 1.281 ns fast | met |
| Skew, unplanned core_clk sinks | 0.6 ns | 0.528 ns slow, 0.270 ns fast | met |
| Skew, probe_clk and rd_clk | 0.5 ns | probe_clk 0.255 / 0.109 ns, rd_clk 0.335 / 0.180 ns (slow / fast) | met |
| Offsets within 150 ps of plan | dict_read -0.15, dict_write -0.10, store -0.15 ns | 9 of 13 pins met, see the table below | missed |
| Hold and delay cells | under 8% of cell area | 0.85% | met |
| Power on the workload | reported | 61.95 mW at typical | reported |
| IR drop per rail | within 3% | VDD 0.40%, VSS 0.35% | met |
| Bench run time | under 40 s for all runs | 16.3 s of simulation (`rtl_simulation_s` of the whole run) | met |

Planned against achieved offsets, generated by `make offset-table` on the final database
(`doc/offset_table.md`, ns):

| Group | Plan | Slow corner | Fast corner | Verdict |
|---|---|---|---|---|
| dict_read (A_CLK of the ways) | -0.15 | -0.129 to -0.035 | -0.046 to +0.019 | way1 and way3 missed at fast |
| dict_write (B_CLK of the ways) | -0.10 | -0.129 to +0.099 | -0.046 to +0.073 | way2 missed |
| store (A_CLK of banks and signature RAM) | -0.15 | -0.225 to +0.044 | -0.107 to +0.014 | bank1 missed |

The four pins that miss are those whose pin buffer the repair's clock step moved to another tree net.
way1 and way3 went onto one net with buf_16 pin buffers, each judged before the other loaded it, and came
out 0.15 ns later at slow than judged. A second repair that only resizes or bypasses pin buffers on the
routed wires (run eco-6) brought all four within the window in its estimate, but its first routing round
stalled at 77 violations after seven iterations and was stopped.

### Sign-off

`signoff run signoff/trc_chip.toml --record` on the final database and GDS (scripts of commit `26f0bdb`,
folder `build/signoff/trc_chip`) ended `SIGNOFF OPEN` (not signed off):

- Passed (28): lock, design, size, bench, structure, crossings, equiv, coverage, mutants (30 of 30 and 18
  of 20), gatesim (24 items on the synthesized and the final netlist), rtl, placement, macros, grid,
  routing, antenna, power (61.95 mW on the workload at typical), ir (VDD 0.40%, VSS 0.35%), lvs,
  corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions and goals. Not
  applicable: frozen, rebuilt, levels, faults; record wrote `runs/signoff.csv`.
- Open (1): drc, on one Metal2 density window (23.4% against 25%), listed in `signoff/pending`. Every
  other rule of the main deck and density passes; before the fill change the same window also held
  Metal3 at 24.65%.
- The timing figures of the run: setup +0.255 ns (func, slow), +2.599 ns (shift, slow); hold +0.004 ns
  (func, fast), +0.018 ns (shift, fast); worst clock pin slew 127 ps at typical.

The configuration leaves out the kit's extra DRC rules (`[decks] extra_rules = false`), as a release of
over 10,000 cells does; the main rules and density stay. `runs/signoff.csv` was written by this run.

Our own checks on the same database: the target check above; the scan shift simulation of all twelve
chains on the final netlist (`make scan-shift`, chains of 1,135 to 43 flops, all pass); the four-state
reset simulation on the RTL and on the final netlist (`make reset-sim`, `reset-sim-final`, both pass);
the scan chain check on the final database (pass); the floorplan check on the final database, which fails
only its utilization line (53.01% with the antenna diodes). Every fault target fails its check as it must.
`make handoff` wrote the hand-off views of the final database into `build/handoff`. Each open item stands
in `signoff/pending`.

Known weaknesses:

- Utilization sits at the top of its band: 52.98% of the core without antenna diodes, 53.01% with them.
  The 6,216 tie cells, one for each tied pin, take 45,113 um2 (0.8 points), most of which shared tie
  cells would save. The 264 antenna diodes take 1,437 um2.
- One Metal2 density window misses its minimum (23.4% against 25%), see `signoff/pending`.
- Each routing round of the post-route repair reroutes all 3,009 nets on macro pins, because the router
  cannot read back its own off-grid macro pin access (DRT-1010); a round takes 15 to 25 minutes, and a
  later repair's round did not converge in 30.
- The clock step judges a retapped branch before its wire exists, and two retaps onto one net misled
  it. Four macro clock pins miss their window.
- Mutant 105 (a trace bank's write hold under scan_en) survives; no run that must also pass on the scan
  netlist can show it. Mutant 108 is equivalent, argued in `runs/mutants.rst`.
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
| `make eco` | extraction of the routed design, the macro clock pin step and repair on the extracted parasitics, routing rounds until the router ends clean |
| `make gds` | streams the routed design with the kit's cells and macros, adds the seal ring and fill |
| `make handoff` | GDS, abstract LEF, Liberty and SPEF at both corners, netlist and the constraints of both modes in `build/handoff` |
| `make signoff` | the whole chip to GDS, `signoff run` on every check, and our own checks |
| `make check-targets` | the targets that sign-off does not measure, on the routed database |
| `make offset-table`, `offset-sweep` | planned against achieved offsets and the offset sweep, into `doc/` and `spec/` |
| `make handoff-excerpts` | short excerpts of a sign-off run's reports into `build/handoff/reports` |
| `make scan-shift`, `reset-sim`, `reset-sim-final` | scan shift simulation of every chain, four-state reset simulation on the RTL and on the final netlist |
| `make place-groups` | worst placed path of each timing group |
| `make bench` | all bench runs in Verilator |
| `make model-test` | reference model tests |
| `make model` | Murphi models and their mutants, outside CI |
| `make ci` | what CI runs |

The test command that CI runs is `make ci`: the reference model tests, `signoff run signoff/trc_chip.toml
--only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan check and the early
sign-off on the placed database. The own checks with a fault target (`place-check-fault`,
`scan-check-fault`, `check-targets-fault`, `scan-shift-fault`, `reset-sim-fault`, `reset-sim-final-fault`,
`gds-check-fault`) pass only when the check fails on a planted fault.

`build/` holds every result and is not part of the repository.
