# Suva-TMU, revision A (full outline): limits of the specification

kind = "block"
kit  = "sky130hd"
cells = 76000                      # ceiling: twice the planned 38,000 cells

[limits]
ir_drop_pct = 3.0                  # static drop on each rail

[routing]
top_layer        = "met5"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0
sky130_sram_1kbyte_1rw1r_8x1024_8 = 6.0

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# Clocks

[[timing.clock]]
name           = ["core_clk", "clk"]
modes          = ["func"]
period_ns      = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name           = ["axi_clk", "aclk"]
modes          = ["func"]
period_ns      = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name           = ["core_clk", "clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name           = ["axi_clk", "aclk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.75]

# Port budgets

[[timing.port]]
name     = ["link*"]
modes    = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name      = ["trg_*"]
modes     = ["func"]
output_ns = [0.0, 4.4]

[[timing.port]]
name      = ["s_axi_*"]
modes     = ["func"]
input_ns  = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name      = ["rst_n", "aresetn"]
modes     = ["func"]
input_pct = [0.0, 25.0]

[[timing.port]]
name       = ["scan_*"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name    = ["*"]
driver  = "sky130_fd_sc_hd__buf_2"
load_ff = 15.0

# Throughput and latency, from the sustained-workload run of the testbench

[[goal]]
figure = "bench_event_cycles"
max    = 64

[[goal]]
figure = "bench_max_latency_cycles"
max    = 88

[[goal]]
figure = "bench_min_latency_cycles"
min    = 88

# Outline at RTL freeze: 42% starting utilization on the frozen netlist
# (3,152.8 x 1,349.1 um); the die may shrink with the cell area, never grow

[[goal]]
figure = "die_area_um2"
max    = 4254000
