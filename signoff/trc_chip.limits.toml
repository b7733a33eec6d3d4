kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # twice the 31,000-instance estimate

[limits]
ir_drop_pct = 3.0

[decks]
density = true

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.695                  # 115 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "probe_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "rd_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.50]

# CLOCKS, SCAN SHIFT
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "probe_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "rd_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.50]

# PROBE BUS, FUNCTIONAL MODE
[[timing.port]]
name = "probe_data*"
modes = ["func"]
input_ns = [1.0, 5.0]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "probe_valid"
modes = ["func"]
input_ns = [1.0, 5.0]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "probe_cfg"
modes = ["func"]
input_ns = [1.0, 5.0]
driver = "sg13g2_buf_8"

# READOUT, FUNCTIONAL MODE
[[timing.port]]
name = "rd_rdy"
modes = ["func"]
input_ns = [2.0, 9.0]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "rd_data*"
modes = ["func"]
output_ns = [-2.0, 8.0]            # valid 2 to 12 ns after rd_clk
driver = "sg13g2_buf_8"
load_ff = 10000

[[timing.port]]
name = "rd_valid"
modes = ["func"]
output_ns = [-2.0, 8.0]
driver = "sg13g2_buf_8"
load_ff = 10000

# TESTER, SCAN SHIFT
[[timing.port]]
name = "probe_data*"
modes = ["shift"]
input_ns = [1.0, 10.0]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "probe_valid"
modes = ["shift"]
input_ns = [1.0, 10.0]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "probe_cfg"
modes = ["shift"]
input_ns = [1.0, 10.0]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "rd_rdy"
modes = ["shift"]
input_ns = [1.0, 10.0]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "rd_data*"
modes = ["shift"]
output_ns = [-2.0, 10.0]           # valid 2 to 30 ns after the shift clock
driver = "sg13g2_buf_8"
load_ff = 10000

[[timing.port]]
name = "rd_valid"
modes = ["shift"]
output_ns = [-2.0, 10.0]
driver = "sg13g2_buf_8"
load_ff = 10000

# CLOCK AND STATIC PADS
[[timing.port]]
name = "*"
driver = "sg13g2_buf_8"

# SIGNAL LAYERS
# Signals route on Metal1 to Metal5. The die's ports are its bond pads, drawn on every metal up to
# TopMetal2, so the bound is held on the signal wires rather than on the ports.
[[goal]]
figure = "wire_length_TopMetal1_um"
max = 0

[[goal]]
figure = "wire_length_TopMetal2_um"
max = 0

# OUTLINE, FIXED AT RTL FREEZE
# Die 2,860 x 3,402 um around a core of 2,100 x 2,646 um, 52% utilized when routed.
[[goal]]
figure = "die_area_um2"
max = 9729720

# THROUGHPUT
[[goal]]
figure = "bench_sustained_mvps"    # FIGURE sustained_mvps from the workload run
min = 100
