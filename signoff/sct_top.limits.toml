# top level
kind = "block"
kit = "ihp-sg13g2"
cells = 60000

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

# the 3% static drop is shared with the partitions
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# crossings and asynchronous inputs settle within one core period
[timing]
max_delay_ns = 7.8

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 32.552
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# sample link from the digital front end
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 15.0]

# joint detector, both interfaces
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "tap_*"
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.5]

# fabric
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 5.0]

# scan pins in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# every pin in shift mode, against the tester's period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# drive and load of every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# refinement throughput, from the sustained workload
[[goal]]
figure = "refine_cycles_per_pass"
value = "bench_refine_cycles / bench_refine_passes"
max = 780

# outline at 1.2 to 1 around the four partitions and the strip, fixed at RTL freeze: 3,363.84 x 2,803.2 um
[[goal]]
figure = "die_area_um2"
max = 9429517
