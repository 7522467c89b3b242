# gadwall.limits.toml: the specification's limits for the block top
kind = "block"
kit  = "ihp-sg13g2"

# ceiling at twice the top's own estimate of 10,000 cells
cells = 20000

[timing]
# Gray pointers and reset requests between clk_smp and clk_mem
max_delay_ns = 7.0

# functional clocks: setup uncertainty is 3% of each period
[[timing.clock]]
name           = "clk_smp"
modes          = ["func"]
period_ns      = 7.2727
uncertainty_ns = [0.05, 0.218]

[[timing.clock]]
name           = "clk_cfg"
modes          = ["func"]
period_ns      = 14.5454
uncertainty_ns = [0.05, 0.436]

[[timing.clock]]
name           = "clk_mem"
modes          = ["func"]
period_ns      = 8.0
uncertainty_ns = [0.05, 0.24]

# scan shift at 25 MHz on all three clock ports
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# north: sample buses and trigger marker
[[timing.port]]
name     = "smp_*"
modes    = ["func"]
input_ns = [0.0, 3.3]

# west: memory writer
[[timing.port]]
name      = "mem_*"
modes     = ["func"]
input_ns  = [0.0, 3.6]
output_ns = [0.0, 3.6]

# west to east: read-back pass-through, both neighbours far
[[timing.port]]
name      = "rb_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# south: AXI4-Lite
[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 5.8]
output_ns = [0.0, 5.8]

# tester timing in scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# drivers and loads in every mode
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

[limits]
# 3% per rail, shared as 1.0% at the top and 2.0% in each partition
ir_drop_pct = 1.0

[routing]
top_layer        = "TopMetal2"
top_supply_layer = "TopMetal2"

# streaming at R = 16: one pair per channel per clk_smp cycle
[[goal]]
figure = "bench_stream_pairs_per_kcycle"
min    = 1000

# outline at RTL freeze: 5292.00 x 1965.60 um, 175 x 65 units of the
# neighbours' 30.24 um pitch, four partitions and the FIFO column
[[goal]]
figure = "die_area_um2"
max    = 10402000
