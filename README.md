# Suni-TRC

Suni-TRC is a trace capture die for emulator boards in IHP SG13G2 with a pad ring. It takes one 32-bit probe
vector per probe_clk cycle, compresses the stream against a 2,048-entry four-way dictionary held in four
two-port SRAMs, packs hit tokens and literals into a 2,048-word trace ring of four single-port SRAMs, keeps
eight MISR signatures per window in a ninth SRAM, and drains trace, dictionary and signatures to the host on
a 16-bit valid/ready port in rd_clk. The core runs at 115 MHz. The chip is one flat level, `trc_chip`, so
flat timing is what sign-off times.

![Placed trc_chip](doc/images/placed.png)

The picture is the placed design of run place-2: dictionary ways in the south-west around their lookup
channel, trace banks and the signature RAM in a column on the east side.

## Status

The design is not signed off. It is at the trial-netlist stage: RTL, bench, models, constraints and the flow
through detailed placement are in; clock trees, routing, GDS and the whole sign-off run are open. RTL is not
frozen. Figures below come from commit `f04bd4b` (runs synth-1 and place-2 in `runs/runs.rst`; the bench
figure from `signoff run --only bench` on that commit).

| Target | Required | Measured | Status |
|---|---|---|---|
| Core clock, slow corner, setup | 8.695 ns met | WNS -0.16 ns, ideal clocks, placed | open |
| Setup and hold, both modes, slow and fast | met | not run past placement | open |
| Throughput | 100 M vectors/s without loss | `FIGURE sustained_mvps 100` | met in RTL simulation |
| F to TOK latency | 5 core cycles | 5, asserted in `trc_core` | met in RTL simulation |
| Utilization | 52% | 52.09% placed | met at placement |
| Signal layers | Metal1 to Metal5 | not routed | open |
| Static IR drop | 3% per rail | not run | open |
| core_clk insertion | 3.5 ns | no tree yet | open |
| Skew | 0.6 ns core, 0.5 ns probe and rd | no tree yet | open |
| Planned offsets | within 150 ps at both corners | no tree yet | open |
| Hold and delay cells | under 8% of cell area | no hold repair yet | open |
| Cells | about 31,000; limit 62,000 | 42,423 logic cells at N_TRIG 8 | over the estimate, see `runs/synth.rst` |

Checks that have been run and pass: `signoff run --only lock,design,bench` (all eleven bench runs), the
early sign-off on the placed database (SIGNOFF PARTIAL with lock, sdc, constrained and exceptions passing in
both modes), the floorplan check, the reference model's 47 tests and both Murphi models. Not run yet:
coverage, gate-level simulation, equivalence, crossings, layout, power, IR drop, DRC and LVS.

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
| `make bench` | all bench runs in Verilator |
| `make model-test` | reference model tests |
| `make model` | Murphi models and their mutants, outside CI |
| `make ci` | what CI runs |

The test command that CI runs is `make ci`: the reference model tests, `signoff run signoff/trc_chip.toml
--only lock,design,bench`, the flow through placement, the floorplan check and the early sign-off on the
placed database.

`build/` holds every result and is not part of the repository.
