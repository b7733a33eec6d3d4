# Suni-TRC

Suni-TRC is a trace capture die for emulator boards in IHP SG13G2 with a pad ring. It takes one 32-bit probe
vector per probe_clk cycle, compresses the stream against a 2,048-entry four-way dictionary held in four
two-port SRAMs, packs hit tokens and literals into a 2,048-word trace ring of four single-port SRAMs, keeps
eight MISR signatures per window in a ninth SRAM, and drains trace, dictionary and signatures to the host on
a 16-bit valid/ready port in rd_clk. The core runs at 115 MHz. The chip is one flat level, `trc_chip`, so
flat timing is what sign-off times.

![Placed trc_chip](doc/images/placed.png)

The picture is the placed design of run place-2 (N_TRIG = 8): dictionary ways in the south-west around their lookup
channel, trace banks and the signature RAM in a column on the east side.

## Status

The design is not signed off. The trial netlist is complete: specification, models, RTL, bench, constraints
and the flow through placement, which CI rebuilds. Beyond placement the flow has scan stitching, clock trees,
repair and global route as scripted stages; detailed routing, GDS and the whole sign-off run are open, and
so is RTL freeze. The design is flat, so flat timing is what sign-off times.

Figures come from commit `4f318e4`. Placement figures are run place-3 (N_TRIG = 4, the committed value),
the rest of the back end is runs stitch-1 to groute-2 on the N_TRIG = 8 netlist of commit `80f98b6`'s RTL
(`runs/runs.rst`). The bench figure is from `signoff run --only bench` on the same tree.

| Target | Required | Measured | Status |
|---|---|---|---|
| Core clock, setup at the slow corner | 8.695 ns met | -0.06 ns placed, ideal clocks; -0.11 ns after the tree and repair; -1.40 ns at global route | open |
| Hold at the fast corner | met | +0.04 ns after repair; -0.93 ns at global route | open |
| Shift mode | met | setup +1.61 ns, hold +0.05 ns after repair | not routed |
| Throughput | 100 M vectors/s without loss | `FIGURE sustained_mvps 100` | met in RTL simulation |
| F to TOK latency | 5 core cycles | 5, asserted in `trc_core` | met in RTL simulation |
| Utilization | 52% | 51.15% placed | met at placement (within one point) |
| Signal layers | Metal1 to Metal5 | global route on Metal1 to Metal5, no overflow | open until detailed route |
| core_clk insertion from the pad | 3.5 ns | 3.89 ns slow, 2.45 ns fast | missed |
| Skew, unplanned core_clk sinks | 0.6 ns | 1.15 ns slow, 0.91 ns fast | missed |
| Skew, probe_clk and rd_clk | 0.5 ns | 0.41 and 0.41 ns slow, 0.18 and 0.42 ns fast | met after the tree |
| Offsets within 150 ps of plan | dict_read -0.35, dict_write -0.20, store -0.30 ns | -0.48/-0.24, -0.29/-0.12, -0.60/-0.23 ns (slow/fast) | store missed at slow |
| Hold and delay cells | under 8% of cell area | 1.39% | met after repair |
| Static IR drop | 3% per rail | not run | open |
| Cells | about 31,000; limit 62,000 | 40,612 logic cells at N_TRIG 4 | 31% over the estimate, see the specification's Size section |

Checks that pass on this commit: `signoff run --only lock,design,bench,coverage,mutants` (all eleven bench
runs; coverage of lines and branches at 90% or more; mutants within both bars), the early sign-off on the
placed database (SIGNOFF PARTIAL with lock, sdc, constrained and exceptions passing in both modes), the
floorplan check, the scan chain check on the stitched database, the reference model's 47 tests and both
Murphi models. Not run yet: gate-level simulation, equivalence, crossings, the scan shift simulation, the
four-state reset simulation, power, IR drop, DRC, LVS and the whole `make signoff`.

Known misses and weaknesses:

- The bench runs take about 60 s together against a budget of 40 s, which slows mutants and gate-level
  runs. Every run but the workload and no_stall drains on a 9.1 ns rd_clk (down from 110 s at 20 ns); the
  rest is the dictionary drain of 4,096 beats in every capture and the 1,178 clock gates.
- Six mutants survive (`runs/mutants.rst`). Four cannot change an output; two show only in scan shift and
  wait for the scan shift simulation.
- The core_clk tree misses skew and insertion because every clock gate gets its own subtree
  (`runs/clock_tree.rst`).
- The core's `scan_out` is a constant in the RTL, so synthesis folds the test-mode mux and the stitch stage
  rebuilds it; the RTL needs a real scan output port before equivalence can pass.
- The cell count is 31% above the estimate (specification, Size).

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
| `make stitch`, `clock-tree`, `repair`, `shift-hold`, `global-route` | the stages after placement, each from the previous database |
| `make place-groups` | worst placed path of each timing group |
| `make bench` | all bench runs in Verilator |
| `make model-test` | reference model tests |
| `make model` | Murphi models and their mutants, outside CI |
| `make ci` | what CI runs |

The test command that CI runs is `make ci`: the reference model tests, `signoff run signoff/trc_chip.toml
--only lock,design,bench`, the flow through placement, the floorplan check and the early sign-off on the
placed database.

`build/` holds every result and is not part of the repository.
