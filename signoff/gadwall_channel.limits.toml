# gadwall_channel.limits.toml: the specification's limits for the channel partition
kind = "block"
kit  = "ihp-sg13g2"

# ceiling at twice the partition's own estimate of 17,000 cells
cells = 34000

# functional clock: setup uncertainty is 3% of the period
[[timing.clock]]
name           = "clk_smp"
modes          = ["func"]
period_ns      = 7.2727
uncertainty_ns = [0.05, 0.218]

# scan shift at 25 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

[limits]
# 3% per rail, shared as 2.0% in the partition and 1.0% at the top
ir_drop_pct = 2.0

[routing]
# Metal1 to Metal5 for signals, TopMetal1 for the SRAM grid
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# outline at RTL freeze: 1003.68 x 1606.50 um, 1.6:1 portrait, sized from the
# frozen netlist's cells and four SRAMs at 48% utilization
[[goal]]
figure = "die_area_um2"
max    = 1612500
