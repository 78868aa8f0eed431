# dlfa_top: Ebetsu-DLFA top level with four dlfa_carrier partitions

kind = "block"
kit  = "ihp-sg13g2"

# Planned size of the top's own logic is 10,000 cells. This is a ceiling at twice that.
cells = 20000

[limits]
# The 3% static drop per rail is shared by the two levels, 1.5% each.
ir_drop_pct = 1.5

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal2"

# Clocks: setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 9.434
uncertainty_ns = [0.05, 0.283]

[[timing.clock]]
name           = "rx_clk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name           = "test_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# FPGA payload link: DDR, center-aligned, valid 2.0 ns before and after each rx_clk edge at the ports
[[timing.port]]
name       = ["rx_data*", "rx_frame"]
modes      = ["func"]
input_ns   = [2.0, 8.0]
both_edges = true
against    = "pin"
driver     = "sg13g2_buf_4"
load_ff    = 10

# IFFT read requests
[[timing.port]]
name     = ["ifft_req*", "ifft_addr*"]
modes    = ["func"]
input_ns = [0.0, 4.2]
driver   = "sg13g2_buf_4"
load_ff  = 10

# IFFT read data
[[timing.port]]
name      = "ifft_data*"
modes     = ["func"]
output_ns = [0.0, 3.8]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Register ring and symbol strobes: 40% of their clock's period in and out
[[timing.port]]
name      = ["ring_in_data*", "ring_in_valid", "sym_strobe", "sym_frame"]
modes     = ["func"]
input_pct = [0, 40]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name       = ["ring_out_data*", "ring_out_valid", "sym_ready*", "sym_slot*"]
modes      = ["func"]
output_pct = [0, 40]
driver     = "sg13g2_buf_4"
load_ff    = 10

# A symbol is assembled within 1,400 core cycles while the IFFT reads another
[[goal]]
figure = "bench_symbol_cycles"
max    = 1400

# Outline fixed at RTL freeze: 2,571.84 x 5,143.68 um, 2:1, four partitions stacked with 30 um channels
[[goal]]
figure = "die_area_um2"
min    = 13228000
max    = 13229500
