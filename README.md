# Suni-TRC

Suni-TRC is a trace capture die for emulator boards in IHP SG13G2 with a pad ring. It takes one 32-bit probe
vector per probe_clk cycle, compresses the stream against a 2,048-entry four-way dictionary held in four
two-port SRAMs, packs hit tokens and literals into a 2,048-word trace ring of four single-port SRAMs, keeps
eight MISR signatures per window in a ninth SRAM, and drains trace, dictionary and signatures to the host on
a 16-bit valid/ready port in rd_clk. The core runs at 115 MHz. The chip is one flat level, `trc_chip`, so
flat timing is what sign-off times.

![Routed trc_chip](doc/images/routed.png)

The picture is the routed design of the final database (run eco-9, route-5 with four post-route
repairs): dictionary ways in the south-west around their lookup channel, trace banks and the signature
RAM in a column under the north edge on the east side, the pad ring around the core.

## Status

The design is signed off and every target of our own is met. `make signoff` on a clean checkout ended
`SIGNOFF PASS`, and our target check passed every target on the same database, all thirteen macro clock
pins within their offset windows among them. The bench catches every mutant of both draws but one that
is argued equivalent. This is release 1.3.

RTL freeze is declared at commit `d296596` (one clock gate per dictionary set); an RTL change after it
needs a reason from a report, a review or a failing test, named in its commit. The outline was fixed at
freeze for 52% in the routed design: core 2,100 x 2,646 um, die 2,860 x 3,402 um (specification,
Floorplan).

The final database is `build/flow/final.odb`, run eco-9. `make` builds it from synthesis: route-5, then
four post-route repairs in turn (`ECO_PASSES = 1 2 3 4`), each on the one before's extracted routes, with
6 flow threads. The first three give eco-5, eco-7 and eco-8 as before, and the fourth gives way1 and way3
A_CLK a clock branch of their own. The GDS is filled by `flow/fill.py`. The figures below come from the
clean checkout's runs at commit `a9851ab` on the build that it made at `13966b3` (section "Clean
checkout"). The closure work is recorded by class in `runs/closure.rst`, the runs in `runs/runs.rst` and
the mutation runs in `runs/mutants.rst`.

What closed in this round:

- Mutant 105, trace bank 0's write hold under scan_en stuck open. The bench now simulates the nine SRAMs
  on models of its own (`tb/models`, named under `[[macro]]` in `signoff/trc_chip.toml`). They behave as
  the kit's functional models and fail a run on any SRAM write edge while the bench holds scan_en high,
  reading scan_en from a package of the bench, so the bench does not reach inside the design. The
  `test_mode` run now catches the mutant, and the control draw catches 19 of 20. The last survivor, 108,
  is argued equivalent in `runs/mutants.rst`.
- `make sram-models` runs the bench's models and the kit's on the same random traffic and requires equal
  output traces at three seeds. Its fault target drops the bit mask from a write-through and must fail.

The database, the GDS and the hand-off views are those of release 1.2.

### Release 1.3 and hand-off views

This is release 1.3, the commit of main tagged `v1.3`. The release run, `signoff run
signoff/trc_chip.toml --release` at `a9851ab` on the clean checkout's final database and GDS, ended
`SIGNOFF PASS trc_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults`. Nothing is open in `signoff/pending`. Releases 1.0 (eco-5, not signed off), 1.1 (eco-8,
signed off with two offset pins open) and 1.2 (eco-9, with mutant 105 surviving the bench) stay in
`doc/release-notes.rst`.

`make handoff` wrote the views from the final database (run eco-9, database sha256 `3901ae55...2d16`)
at commit `366042f` on the clean checkout's build, for release 1.2. Release 1.3 changes none of their
inputs, and their checksums below still hold for that build. `doc/handoff.rst` describes each view and
how it is made, and `doc/signoff` holds short excerpts of the reports of the whole run at `a9851ab`.

| View | Contents | sha256 |
|---|---|---|
| `trc_chip.gds` | filled, sealed layout | `a1b7104d0567a3966ccfc6c2bc860ca20b6b2e86a9231d15a380159684ca73ed` |
| `trc_chip.v` | netlist for simulation, without fill, diodes and bond pads | `325861e507ec61bd13761b8dd14766277dd561ff89542c13db03f03fe61ccaa9` |
| `trc_chip_lvs.v` | netlist of every cell with supply pins, for LVS | `2ee3f2b94592489fb6b7bcb1a2a8f63c7aa1317621173ae35bd3e3fab94c3af1` |
| `trc_chip_func.sdc` | constraints of mode func as signed off | `68ba3a4ffbcc53c1cf4d23cdd582053bde6d8aaa622158533075640a34f080f0` |
| `trc_chip_shift.sdc` | constraints of mode shift as signed off | `09256bfd61269fb5fa57639c458dfc79934159952c52e9622b419423d8bcfb6c` |
| `trc_chip_slow.spef` | parasitics, slow corner | `d7ece6c5593ced24bed4d8a0e495d29f24988c9e62f23a92193023989ea228e8` |
| `trc_chip_fast.spef` | parasitics, fast corner | `d01a8f9825036a0fce40392eb847587991191d9982c918b4ed28cecfc44fecff` |
| `trc_chip.lef` | abstract LEF | `5532c45ed09644f592b6d45f8545e91fefe997814baf1b5fb3dfea6c47535440` |
| `trc_chip_slow.lib` | timing model, slow corner, mode func | `01ad4d9ed91f20e5c5ff03280e42aaf6681f4ace7140064817e4088baab3386f` |
| `trc_chip_fast.lib` | timing model, fast corner, mode func | `7025d98b6aeae25435eec07f06171a2cce91bb785529feaccf2b8fc13e21b3b3` |
| `trc_chip_pads.csv` | pad list: name, edge, slot, bond-pad centre | `ef8beb695fbb41c6fff2ef51ac9d36410487824896ff6efd8fd928e882d1dcff` |

### Figures of the final database

Timing, power and IR figures are sign-off's (the whole run of `make signoff` on the clean checkout), the
clock and area figures our target check (`make check-targets`) on the same database.

| Target | Required | Measured | Status |
|---|---|---|---|
| Core clock, setup at the slow corner | met at 8.695 ns | +0.262 ns (func), +2.578 ns (shift) | met |
| Hold at the fast corner | met | +0.033 ns (func), +0.045 ns (shift) | met |
| Throughput | 100 M vectors/s without loss | `FIGURE sustained_mvps 100` | met in RTL simulation |
| F to TOK latency | 5 core cycles | 5, asserted in `trc_core` | met in RTL simulation |
| Utilization | 52% within 1 point | 52.49% with the antenna diodes (sign-off and our floorplan check), 52.47% without (our target check) | met |
| Signal layers | Metal1 to Metal5 | no signal wire above Metal5 | met |
| core_clk insertion from the pad | 3.5 ns | 2.930 ns slow, 1.277 ns fast | met |
| Skew, unplanned core_clk sinks | 0.6 ns | 0.566 ns slow, 0.267 ns fast | met |
| Skew, probe_clk and rd_clk | 0.5 ns | probe_clk 0.248 / 0.104 ns, rd_clk 0.336 / 0.180 ns (slow / fast) | met |
| Offsets within 150 ps of plan | dict_read -0.15, dict_write -0.10, store -0.15 ns | 13 of 13 pins, see the table below | met |
| Hold and delay cells | under 8% of cell area | 0.88% | met |
| Power on the workload | reported | 61.93 mW at typical | reported |
| IR drop per rail | within 3% | VDD 0.40%, VSS 0.35% | met |
| Bench run time | under 40 s for all runs | 21.1 s (`rtl_simulation_s` of the whole run) | met |

Planned against achieved offsets, generated by `make offset-table` on the final database
(`doc/offset_table.md`, ns):

| Group | Plan | Slow corner | Fast corner | Verdict |
|---|---|---|---|---|
| dict_read (A_CLK of the ways) | -0.15 | -0.120 to -0.059 | -0.043 to -0.007 | met |
| dict_write (B_CLK of the ways) | -0.10 | -0.122 to -0.040 | -0.043 to +0.010 | met |
| store (A_CLK of banks and signature RAM) | -0.15 | -0.226 to -0.151 | -0.108 to -0.074 | met |

Our target check reads the same pins from an extraction of its own and lands within 1 ps of these. The closest
pins to the window's late edge are way1 and way3 A_CLK at fast, 9 and 7 ps inside it. The offset sweep
(`spec/offset_sweep.rst`) puts every routed pin inside its timing window at both corners, the closest being
bank 3 and the signature RAM at fast with 33 and 32 ps.

### Clean checkout

We ran the whole flow and sign-off from clean checkouts, clones of main in folders of their own, with 6
flow threads:

- A clone of main at `0821dac` with no build folder rebuilt eco-8 byte for byte from synthesis in the
  last round (3 h 15 min of flow). Pulled to `13966b3`, the same checkout ran `make signoff` again. make
  redid only the post-route repair, the GDS and the sign-off, since only `flow/eco.tcl` and `mk/flow.mk`
  had changed among the flow's inputs. The first three repairs gave eco-8's databases byte for byte and the
  fourth gave eco-9 (sha256 `3901ae55...2d16`), equal to the routed trial. The repair took 2 h 11 min.
  The whole sign-off run ended `SIGNOFF PASS trc_chip: 29 passed; not applicable: frozen, rebuilt,
  levels, faults, record`, and every own check and fault target passed, the target check among them.
  Pulled to `366042f` (the new record and the empty pending list), the same build gave the release run,
  which ended `SIGNOFF PASS trc_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults`.
- A clone of main at `7b40fd1`, whose flow differs from `13966b3` only in the stale list deletion, ran
  `make gds` from an empty build folder with 6 flow threads. Every stage from `synth.v` to `final.odb`
  came out byte-identical to the first checkout's, eco-9 included, in 3 h 36 min of flow. Its GDS equals
  the first checkout's in every record but the library and structure time stamps (3 h 59 min from the
  clone to the GDS). Its sign-off run was not made, since its database is the one signed off.
- The first checkout, pulled to `a9851ab` (the bench's SRAM models), ran `make signoff` once more. No
  flow input had changed, so make ran only the sign-off and our own checks on the same database and GDS.
  The whole run ended `SIGNOFF PASS trc_chip: 29 passed; not applicable: frozen, rebuilt, levels,
  faults, record` with `runs/signoff.csv` unchanged, and every own check and fault target passed,
  `sram-models` among them. The release run on the same build ended `SIGNOFF PASS trc_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults`.

The sign-off runs of `make signoff` use `--record`, so the record check is not applicable there (it
writes `runs/signoff.csv` rather than compare with it), and the release run compares with that record.

### Sign-off

The whole sign-off run of `make signoff` at `a9851ab` (folder `build/signoff/trc_chip` of the clean
checkout) passed lock, design, size, bench, structure, crossings, equiv, coverage, mutants, gatesim (24
items on the synthesized and the final netlist), rtl, placement, macros, grid, routing, antenna, power, ir, drc (main
rules and density, no violation), lvs (25 items), corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions and goals. Frozen, rebuilt, levels and faults had nothing to judge, and the
record was written rather than compared. Its figures line:

    power_mw=61.925 period_ns=8.695 setup_slack_ns=0.2615 hold_slack_ns=0.033342
    cell_area_um2=1.5637e+06 wire_length_um=5.0939e+06

The timing figures of the run: setup +0.262 ns (func, slow), +2.578 ns (shift, slow); hold +0.033 ns
(func, fast), +0.045 ns (shift, fast); worst clock pin slew 127 ps at typical; `rtl_simulation_s`
21.1 s (16.1 s in the run at `13966b3` on the kit's SRAM models, and the same runs vary by up to half
from one run to the next on this machine). Its mutation check caught 30 of 30 in the general draw and 19 of 20 in control
logic, mutant 105 among them.

The configuration leaves out the kit's extra DRC rules (`[decks] extra_rules = false`), as a release of
over 10,000 cells does; the main rules and density stay.

Our own checks in the same `make signoff`, on the same database: the target check (every target passed),
the floorplan check, the scan chain check, the scan shift simulation of all twelve chains on the final
netlist with the write enables of all nine SRAMs (`make scan-shift`), and the four-state reset simulation
on the RTL and on the final netlist (`make reset-sim`, `reset-sim-final`), and the comparison of the
bench's SRAM models with the kit's (`make sram-models`). Every fault target failed its check as it must.

Known weaknesses:

- core_clk skew at the slow corner is 0.566 ns against 0.6, and the closest offset pins, way1 and way3
  A_CLK, lie 9 and 7 ps inside their window at the fast corner.
- The plan of the store group, -0.15 ns, lies 5 ps past the hold edge of bank 3's data inputs at the slow
  corner in the offset sweep; the routed pins keep 55 ps.
- Each routing round of a post-route repair reroutes every net on a macro pin, because the router cannot
  read back its own off-grid macro pin access (DRT-1010).
- The clock step's estimate of a pin whose buffer keeps its size reads a few ps early, a bypassed branch
  comes out later than estimated (which needs the third repair), and the fourth repair's branch step is
  written for the two pins of this database, not found by a search.
- Every simulation of sign-off (bench, mutants, gatesim, power) now uses the bench's SRAM models in place
  of the kit's. `make sram-models` compares the two on random traffic at three seeds, which is evidence
  and not a proof, and it does not drive unknown BIST enables or two writes to one word on the same edge.
  The models write out the port logic once for each port, three times in all.
- Mutant 108 survives the bench and is argued equivalent in `runs/mutants.rst`, since the tool's proof
  does not finish.
- The parser queue's room rests on the traffic rates with about one word of margin, and fails if rd_clk
  runs faster than about 16 ns.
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
| `tb/` | the self-checking bench, its own reference model and its SRAM models |
| `checks/` | our own simulation checks: scan shift, four-state reset, SRAM models |
| `model/` | Python reference model and decoder, Murphi models |
| `constraints/` | the SDC for modes `func` and `shift` |
| `flow/` | synthesis settings and the Tcl stages of the physical flow |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and run records |

## Building

The tools are the ones installed on the project's machines: OpenROAD-flow-scripts with the IHP SG13G2
platform, Yosys with read_slang, Verilator, Icarus Verilog, OpenROAD, KLayout, Python 3 with pytest, and the `signoff`
command, which is the project's sign-off. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make synth` | ORFS synthesis to `build/flow/synth.v` |
| `make place` | floorplan, pad ring, macros, scan flops, power grid, global and detailed placement |
| `make place-check` | holds the placed database to the floorplan and scan targets |
| `make stitch`, `clock-tree`, `repair`, `shift-hold`, `global-route`, `route` | the stages after placement, each from the previous database |
| `make eco` | four post-route repairs in turn, each: extraction, the macro clock pin step, tie cell sharing (from the second), the dictionary read branch (the fourth) and repair on the extracted parasitics, routing rounds until the router ends clean |
| `make gds` | streams the routed design with the kit's cells and macros, adds the seal ring and fill |
| `make handoff` | GDS, abstract LEF, Liberty and SPEF at both corners, netlist and the constraints of both modes in `build/handoff` |
| `make signoff` | the whole chip to GDS, `signoff run` on every check, and our own checks |
| `make check-targets` | the targets that sign-off does not measure, on the routed database |
| `make offset-table`, `offset-sweep` | planned against achieved offsets and the offset sweep, into `doc/` and `spec/` |
| `make handoff-excerpts` | short excerpts of a sign-off run's reports into `build/handoff/reports` |
| `make scan-shift`, `reset-sim`, `reset-sim-final` | scan shift simulation of every chain with the SRAMs' write hold, four-state reset simulation on the RTL and on the final netlist |
| `make sram-models` | the bench's SRAM models against the kit's on random traffic |
| `make place-groups` | worst placed path of each timing group |
| `make bench` | all bench runs in Verilator |
| `make model-test` | reference model tests |
| `make model` | Murphi models and their mutants, outside CI |
| `make ci` | what CI runs |

The test command that CI runs is `make ci`: the reference model tests, `signoff run signoff/trc_chip.toml
--only lock,design,bench,coverage,mutants`, the SRAM model comparison and its fault target, the flow through
placement, the floorplan check and the early sign-off on the placed database. The own checks with a fault
target (`place-check-fault`, `scan-check-fault`, `check-targets-fault`, `scan-shift-fault`,
`scan-shift-hold-fault`, `reset-sim-fault`, `reset-sim-final-fault`, `sram-models-fault`,
`gds-check-fault`) pass only when the check fails on a planted fault.

`build/` holds every result and is not part of the repository.
