kind = "block"
kit = "asap7"
# twice the estimate of 35,000 cells for this level
cells = 70000

[limits]
# 3% at 1.25 times peak-workload power is 2.4% at the workload power,
# shared with 1.8% from the bumps to the tile pins at hmt_top
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# the targets' corner, SS 0.63 V 100 C
corner = "SS"

[timing]
# crossings and asynchronous inputs within one core period
max_delay_ns = 0.667

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.667
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Outline held from RTL freeze: 100.44 x 115.29 um, 62% utilization at placement
[[goal]]
figure = "die_area_um2"
max = 11580
