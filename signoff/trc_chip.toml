include = "signoff/trc_chip.limits.toml"
design = "design.json"
patience = 4

# Another database or GDS may be judged with -D database=PATH or -D layout=PATH, while working.
[vars]
database = "build/flow/final.odb"
layout = "build/flow/final.gds"

[files]
synth = "build/flow/synth.v"
odb = "$database"
gds = "$layout"

[[mode]]
name = "func"
sdc = ["constraints/trc_chip.sdc"]
vars = { TRC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/trc_chip.sdc"]
vars = { TRC_MODE = "shift" }

# The SRAMs simulate on bench models that behave as the kit's and also fail a run on any write edge while
# the bench holds scan_en high.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

# DRC DECKS
# The kit's main rules and density. The extra rules are left out, as a release of over 10,000 cells leaves
# them out: on the first pass's GDS two of their tiles had not ended after four hours.
[decks]
extra_rules = false

# The pad ring's cells come from the kit's IO library at each corner.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The board's 10 pF lies above the output pads' own capacitance and slew limits (2.1 pF, 1.2 ns), though
# within their delay tables.
[[timing.macro_pin]]
name = ["u_pad_rd_valid/pad", "u_pad_rd_data_*/pad"]
reason = "the 10 pF board load of the readout outputs is within the pad's delay tables, not its pin limits"

# Scan enables and scan inputs of the flops are wired after placement.
# Chains shift out on rd_data through a test-mode mux that the stitch stage inserts, so with test_mode
# held at 0 every output keeps its function and is compared.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "flops become scan flops at the floorplan and are stitched into chains after placement"

# CROSSINGS
# The top bit of each binary FIFO pointer equals the top bit of its Gray code, and synthesis merges the two
# registers, so read_pointer[5] stands for that Gray bit.
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_probe_rx.u_probe_fifo.read_pointer[5]", "u_core.u_probe_rx.u_probe_fifo.read_pointer_gray", "u_core.u_probe_rx.u_probe_fifo.write_pointer_gray", "u_core.u_readout.u_fifo.read_pointer_gray", "u_core.u_readout.u_fifo.write_pointer_gray"]
reason = "Gray-coded FIFO pointers, each bit through a two-flop synchronizer in the reading domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.second_stage"]
to = ["u_core.u_probe_rx.u_core_ready_sync.sync_stage1"]
reason = "the core domain's reset state, through a two-flop synchronizer in probe_clk, so that the probe receiver writes the FIFO only once the core is out of reset"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage", "u_probe_reset_sync.first_stage", "u_probe_reset_sync.second_stage", "u_rd_reset_sync.first_stage", "u_rd_reset_sync.second_stage"]
modes = ["func"]
reason = "asynchronous assert, synchronous release, one synchronizer for each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the reset pad bypasses the synchronizers, so the tester controls every register's reset directly"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_probe_rx.u_probe_fifo.g_entry[*].entry_register"]
to = ["u_core.u_probe_rx.f_cfg", "u_core.u_probe_rx.f_end", "u_core.u_probe_rx.f_lost", "u_core.u_probe_rx.f_start", "u_core.u_probe_rx.f_vector"]
reason = "probe FIFO words, read in core_clk only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_readout.u_fifo.g_entry[*].entry_q"]
to = ["u_core.u_readout.u_fifo.rd_data"]
reason = "readout FIFO words, read in rd_clk only below the synchronized write pointer"
