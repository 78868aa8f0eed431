# dlfa_carrier: one carrier partition of Ebetsu-DLFA, hardened once and placed four times

kind = "block"
kit  = "ihp-sg13g2"

# Planned size is 17,000 cells. This is a ceiling at twice that, since synthesis settings alone move the count by half.
cells = 34000

[limits]
# The 3% static drop per rail is shared by the two levels, 1.5% each.
ir_drop_pct = 1.5

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# Functional clock: 106 MHz, setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 9.434
uncertainty_ns = [0.05, 0.283]

# Scan shift clock: the tester's 25 MHz on the partition's clock port
[[timing.clock]]
name           = "test_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# A symbol is assembled within 1,400 core cycles while the IFFT reads another
[[goal]]
figure = "bench_symbol_cycles"
max    = 1400

# Outline fixed at RTL freeze: 1,761.48 x 1,174.32 um, 1.5:1, the die that gives 53% utilization on the routed partition
[[goal]]
figure = "die_area_um2"
min    = 2068000
max    = 2069100
