# Suni-TRC

Suni-TRC is a trace capture die for emulator boards in IHP SG13G2 with a pad ring. It takes one 32-bit probe
vector per probe_clk cycle, compresses the stream against a 2,048-entry four-way dictionary held in four
two-port SRAMs, packs hit tokens and literals into a 2,048-word trace ring of four single-port SRAMs, keeps
eight MISR signatures per window in a ninth SRAM, and drains trace, dictionary and signatures to the host on
a 16-bit valid/ready port in rd_clk. The core runs at 115 MHz. The chip is one flat level, `trc_chip`, so
flat timing is what sign-off times.

![Routed trc_chip](doc/images/routed.png)

The picture is the routed design of the second pass (run route-3, before post-route repair): dictionary
ways in the south-west around their lookup channel, trace banks and the signature RAM in a column under the
north edge on the east side, the pad ring around the core.

## Status

The design is not signed off. RTL freeze is declared at commit `d296596` (one clock gate per dictionary
set); an RTL change after it needs a reason from a report, a review or a failing test, named in its commit.
The core outline was fixed at freeze for 52% in the routed design: core 2,100 x 2,646 um, die
2,860 x 3,402 um (specification, Floorplan). The design is flat, so flat timing is what sign-off times.

The second full pass has run the frozen RTL from synthesis to a detailed route with antenna repair
(`build/flow/antenna.odb`, run route-3, scripts of commit `1d8cccb`). The post-route repair stage
(`make eco`) was then started on it; its repair met setup and hold on its estimate from the extracted
parasitics, but its incremental route stalled at 92 router violations, so the figures below are those of
the database before it. The GDS of the second pass was not built, so DRC and LVS stand on the first pass.

Figures come from `signoff run` on `build/flow/antenna.odb` (timing and layout checks), our target check
(`make check-targets`, same database, extracted as sign-off extracts) and the function checks on commit
`d296596` and later; the runs are listed in `runs/runs.rst` and described in `runs/second_pass.rst`.

| Target | Required | Measured | Status |
|---|---|---|---|
| Core clock, setup at the slow corner | met at 8.695 ns | -1.72 ns routed and extracted (859 endpoints, packer to readout); +0.14 ns estimated after post-route repair | missed |
| Hold at the fast corner | met | -0.019 ns (7 endpoints) in func, -0.019 ns (3) in shift; +0.030 ns after post-route repair | missed |
| Shift mode setup | met | met | met |
| Throughput | 100 M vectors/s without loss | `FIGURE sustained_mvps 100` | met in RTL simulation |
| F to TOK latency | 5 core cycles | 5, asserted in `trc_core` | met in RTL simulation |
| Utilization | 52% | 52.15% routed (1.547 mm2 of cells, 1.353 mm2 of macros, 5.557 mm2 of core) | met |
| Signal layers | Metal1 to Metal5 | signal wires on Metal2 to Metal5, 0 router violations | met |
| core_clk insertion from the pad | 3.5 ns | 2.88 ns slow | met |
| Skew, unplanned core_clk sinks | 0.6 ns | 0.657 ns slow, 0.305 ns fast | missed at slow |
| Skew, probe_clk and rd_clk | 0.5 ns | probe_clk 0.247 / 0.086 ns, rd_clk 0.180 / 0.038 ns (slow / fast) | met |
| Offsets within 150 ps of plan | dict_read -0.15, dict_write -0.10, store -0.15 ns | see the table below | missed at slow |
| Hold and delay cells | under 8% of cell area | 0.97% | met |
| Static IR drop | 3% per rail, fed from the pads | 0.53% on the first pass; not run on the second | not judged |
| Cells | about 31,000; limit 62,000 | 59,456 synthesized, 47,623 logic cells | 54% over the estimate, see the specification's Size section |
| Bench run time | under 40 s for all runs | 24.0 to 26.6 s of simulation under load (25.3 s quiet) | met |

Planned against achieved offsets, second pass, routed and extracted (pins' range, ns):

| Group | Plan | Slow corner | Fast corner |
|---|---|---|---|
| dict_read (A_CLK of the ways) | -0.15 | -0.401 to -0.120 | -0.152 to -0.019 |
| dict_write (B_CLK of the ways) | -0.10 | -0.379 to -0.121 | -0.141 to -0.020 |
| store (A_CLK of banks and signature RAM) | -0.15 | -0.370 to +0.052 | -0.127 to +0.044 |

Checks that pass: lock, design, bench, coverage, mutants (30 of 30 and 17 of 20), and on the second
pass's routed database placement, macros, grid, antenna, parasitics, corners, clocks, sdc, constrained and
exceptions. On the first pass they also passed size, gatesim, rtl, equiv, structure, crossings, power and
IR, and LVS passed on the first pass's GDS. Our own checks, each seen to fail on its fault: the floorplan
check, the scan chain check, the scan shift simulation through all twelve chains (first pass), the
four-state reset simulation, and the target check.

Failing or unjudged, each in `signoff/pending`:

- slack: setup -1.72 ns before post-route repair, on long wires that weak cells drive from the packer's
  output banks to the readout; the repair stage met it on its estimate, and its incremental route must
  end clean before sign-off can judge it.
- electrical: 27 slew and 32 capacitance misses at the slow corner, the same nets.
- routing: the bond pads' TopMetal2 port shapes count as nets above Metal5. No signal wire lies above
  Metal5; the locked limit counts pad ports, which the requirement does not.
- drc and lvs: not run on the second pass. On the first pass's GDS, LVS passed; the main DRC rules gave
  only the kit's bond-pad Pad.fR markers, and the fill gave 85 filler-space markers, which the fill
  script no longer makes.
- Our target check: core_clk skew 0.657 ns at slow, and the offset groups spread 0.28 to 0.42 ns across
  their pins at slow, against a 300 ps window.

Known weaknesses:

- The post-route repair's incremental route does not converge: on the first pass's database it stalled
  at 206 violations and on the second at 92, mostly Metal2 shorts, because the nets that keep their wires
  have no guides and cannot move (`runs/second_pass.rst`). A second round that reroutes the nets beside each
  violation is not written yet.
- The macro branches' pins spread by up to 0.42 ns at the slow corner once routed, against 0.06 ns in the
  tree stage's estimate.
- Three mutants survive in control logic: two act only in scan shift, one (the parser's queue-room flag)
  has no test, and a fourth is equivalent (`runs/mutants.rst`).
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
