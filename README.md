# Suni-TRC

Suni-TRC is a trace capture die for emulator boards in IHP SG13G2 with a pad ring. It takes one 32-bit probe
vector per probe_clk cycle, compresses the stream against a 2,048-entry four-way dictionary held in four
two-port SRAMs, packs hit tokens and literals into a 2,048-word trace ring of four single-port SRAMs, keeps
eight MISR signatures per window in a ninth SRAM, and drains trace, dictionary and signatures to the host on
a 16-bit valid/ready port in rd_clk. The core runs at 115 MHz. The chip is one flat level, `trc_chip`, so
flat timing is what sign-off times.

![Routed trc_chip](doc/images/routed.png)

The picture is the routed design of run route-1: dictionary ways in the south-west around their lookup
channel, trace banks and the signature RAM in a column on the east side, the pad ring around the core.

## Status

The design is not signed off. The first full pass has run: placement, scan stitching, clock trees,
repair, global and detailed routing and the GDS, on the committed RTL (N_TRIG = 4). Its misses are listed
below and in `signoff/pending`. RTL freeze is not declared yet, because the bench profile calls for one
more RTL change (one clock gate per dictionary set in place of two), and the core outline is fixed with
it. The design is flat, so flat timing is what sign-off times.

Figures come from commit `9ec4f30` (scripts and RTL) unless a row says otherwise; the runs are listed in
`runs/runs.rst`. Sign-off figures are from `signoff run` on the routed database before its antenna repair
(`build/flow/routed.odb`, run route-2), in two parts: timing and layout checks, and gatesim, rtl, power
and IR. The clock, utilization and hold-cell figures are our target check's (`make check-targets`) on the
same routed database with parasitics extracted by OpenRCX.

| Target | Required | Measured | Status |
|---|---|---|---|
| Core clock, setup at the slow corner | met at 8.695 ns | -0.14 ns after repair, -0.11 ns at global route, -0.95 ns routed and extracted (1,741 endpoints) | missed |
| Hold at slow, typical and fast | met | -0.09, -0.05 and -0.06 ns routed (6, 6 and 22 endpoints) | missed |
| Shift mode | met | setup +2.29 ns; hold +0.05 ns slow, -0.017 ns fast (8 endpoints) | hold missed |
| Throughput | 100 M vectors/s without loss | `FIGURE sustained_mvps 100` | met in RTL simulation |
| F to TOK latency | 5 core cycles | 5, asserted in `trc_core` | met in RTL simulation |
| Utilization | 52% | 58.2% routed (1.468 mm2 of cells, 1.353 mm2 of macros, 4.850 mm2 of core) | missed, outline not yet fixed |
| Signal layers | Metal1 to Metal5 | signal wires on Metal2 to Metal5, 0 router violations | met |
| core_clk insertion from the pad | 3.5 ns | 2.68 ns slow, 1.33 ns fast | met |
| Skew, unplanned core_clk sinks | 0.6 ns | 0.64 ns slow, 0.37 ns fast | missed at slow |
| Skew, probe_clk and rd_clk | 0.5 ns | probe_clk 0.57 / 0.26 ns, rd_clk 0.20 / 0.25 ns (slow / fast) | probe_clk missed at slow |
| Offsets within 150 ps of plan | dict_read -0.35, dict_write -0.20, store -0.30 ns | -0.66 to -0.52 / -0.28 to -0.17, -0.47 to -0.26 / -0.17 to -0.03, -0.54 to -0.36 / -0.23 to -0.08 ns (slow / fast) | missed |
| Hold and delay cells | under 8% of cell area | 0.82% | met |
| Static IR drop | 3% per rail, fed from the pads | 0.53% (6.3 mV) at 60.7 mW of workload power | met |
| Cells | about 31,000; limit 62,000 | 48,207 synthesized, 40,692 logic cells | 31% over the estimate, see the specification's Size section |
| Bench run time | under 40 s for all runs | 28 s on a quiet machine, 41 s in CI | missed with load |

Checks that pass: lock, design, bench, coverage (99.8% of lines, 97.9% of branches), mutants (27 of 30 and
17 of 20), size, gatesim on the synthesized and routed netlists, rtl, equiv, structure, crossings,
placement, macros, grid, parasitics, corners, constrained, exceptions, power and IR, and in CI the early
sign-off on the placed database. Our own checks: the floorplan check, the scan chain check, the scan shift
simulation through all twelve chains of the routed netlist, and the four-state reset simulation, each
seen to fail on its fault. The antenna repair of the route stage leaves 0 violations by `check_antennas`
on `build/flow/final.odb`.

Failing sign-off checks of the first full pass, each in `signoff/pending`:

- slack: setup -0.95 ns at the slow corner, worst from the L2 bypass register to way 0's B_MEN, and small
  hold misses on SRAM data inputs at every corner. Repair ran on estimated parasitics only; a post-route
  repair on extracted parasitics is the next stage to write.
- electrical: 52 slew and 39 capacitance misses at the slow corner on long repair-buffer nets.
- clocks: four rd_clk pins with 184 ps of slew at typical against 150 ps.
- sdc: the routed run counted port budgets from the registers' mean clock arrival. Sign-off holds pad
  ports to the clock at the pin, and the SDC now does so; the next pass repairs against it.
- antenna: 45 nets before the repair; the repaired database is not judged yet.
- routing: the bond pads' TopMetal2 port shapes count as nets above Metal5. No signal wire lies above
  Metal5; the locked limit counts pad ports, which the requirement does not.
- drc and lvs: the GDS stage (stream, seal ring, own fill) built `build/flow/final.gds` from the repaired
  database in 13 minutes, most of it in the fill, too late for the kit's decks to run in this session.

Known weaknesses:

- The macro branches' offsets shrink about three times from the slow to the fast corner, while the tree
  shrinks 1.76 times, so no single aim holds both corners (`runs/clock_tree.rst`).
- RTL freeze waits for one change: one clock gate per dictionary set in place of two. On a scratch copy it
  took the bench from 41 to 24 s, and it meets the plan's rule of eight or more flops a gate. The core
  outline is fixed with it; at the routed cell area the core must grow to about 2,100 x 2,585 um for 52%.
- Six mutants survive (`runs/mutants.rst`): four cannot change an output, and two act only in scan shift.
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
| `make stitch`, `clock-tree`, `repair`, `shift-hold`, `global-route`, `route` | the stages after placement, each from the previous database |
| `make eco` | extraction of the routed design, repair on the extracted parasitics, incremental route of the touched nets |
| `make gds` | streams the routed design with the kit's cells and macros, adds the seal ring and fill |
| `make handoff` | GDS, abstract LEF, Liberty and SPEF at both corners, netlist and the constraints of both modes in `build/handoff` |
| `make signoff` | the whole chip to GDS, `signoff run` on every check, and our own checks |
| `make check-targets` | the targets that sign-off does not measure, on the routed database |
| `make scan-shift`, `reset-sim` | scan shift simulation of every chain, four-state reset simulation |
| `make place-groups` | worst placed path of each timing group |
| `make bench` | all bench runs in Verilator |
| `make model-test` | reference model tests |
| `make model` | Murphi models and their mutants, outside CI |
| `make ci` | what CI runs |

The test command that CI runs is `make ci`: the reference model tests, `signoff run signoff/trc_chip.toml
--only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan check and the early
sign-off on the placed database. The own checks with a fault target (`place-check-fault`,
`scan-check-fault`, `check-targets-fault`, `scan-shift-fault`, `reset-sim-fault`, `gds-check-fault`) pass
only when the check fails on a planted fault.

`build/` holds every result and is not part of the repository.
