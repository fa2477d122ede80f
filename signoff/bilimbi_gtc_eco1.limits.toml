# bilimbi_gtc_eco1: the ECO of release 1.1 on the routed layout of release 1.0,
# held to the same limits from the specification as bilimbi_gtc
kind = "block"
kit = "ihp-sg13g2"

# ceiling at twice the planned 31,000 placed cells
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# setup at slow with OCV, hold at all three, for -40 to 125 C
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[timing]
max_delay_ns = 6.0

# clocks by mode
[[timing.clock]]
name = "rx_pclk"
modes = ["func"]
period_ns = 6.430
uncertainty_ns = [0.05, 0.193]

[[timing.clock]]
name = "ln_clk"
modes = ["func"]
period_ns = 12.860
uncertainty_ns = [0.05, 0.386]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.250]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.200]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.193]

# PHY side, west
[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.0, 2.6]

[[timing.port]]
name = "tx_*"
modes = ["func"]
output_ns = [0.0, 5.1]

# bridge side, east
[[timing.port]]
name = "e_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

# tester
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# all eight SRAM macros present
[[goal]]
figure = "macro_area_um2"
min = 1054000

# upstream: one word per line cycle across back-to-back grants
[[goal]]
figure = "bench_up_fill_pct"
min = 100.0

# downstream: every GEM payload byte at full line rate
[[goal]]
figure = "bench_dn_delivered_pct"
min = 100.0

# outline at RTL freeze: 52% utilization of the routed netlist (standard cells
# 1.529 mm2 without fill, tap or decap, plus the 1.054 mm2 of macros) gives a core
# of 4.97 mm2 at 1.5:1; with the core margin the die is 5.09 mm2, held to within 1%
[[goal]]
figure = "die_area_um2"
max = 5150000
