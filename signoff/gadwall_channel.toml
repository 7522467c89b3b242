# -----------------------------------------------------------------------------
# gadwall_channel.toml: sign-off configuration of the channel partition
# -----------------------------------------------------------------------------
include = "signoff/gadwall_channel.limits.toml"
design  = "designs/gadwall_channel.json"

[files]
synth = "build/gadwall_channel/results/ihp-sg13g2/gadwall_channel/base/1_2_yosys.v"
odb   = "build/gadwall_channel/results/ihp-sg13g2/gadwall_channel/base/6_final.odb"
gds   = "build/gadwall_channel/results/ihp-sg13g2/gadwall_channel/base/6_final.gds"

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/gadwall_channel_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gadwall_channel_shift.sdc"]

# =============================================================================
# Port budgets
# =============================================================================
# Budgets count from the mean clock arrival at the port registers.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 3.5]
output_ns = [0.0, 5.0]
driver    = "sg13g2_buf_4"
load_ff   = 10
against   = "mean"

# control word, from the sequencer up to 2.5 mm away
[[timing.port]]
name     = "ctl_*"
input_ns = [0.0, 4.5]

# reset, released synchronously by the top
[[timing.port]]
name     = "rst_smp_n"
modes    = ["func"]
input_ns = [0.0, 4.5]

# output word, to the packer up to 4 mm away
[[timing.port]]
name      = "out_*"
output_ns = [0.0, 5.0]

# scan chains at the shift clock
[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 10.0]

# =============================================================================
# Macros and inserted logic
# =============================================================================
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and the clock gates' test enables are added in the floorplan and after placement"

# Test mode acts only on the top's reset synchronizers and regional clock
# gates. The partition has neither, and keeps the port for the top's wiring.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "test mode is used only by the top's reset synchronizers and regional clock gates, and the partition holds neither"

# =============================================================================
# Power
# =============================================================================
# The partition's power, which the top takes for each instance, and its
# drop are taken over the workload's full-load window, as at the top.
[power]
workload = "test=workload,mem_phase_ps=4700,seed=7"
from_ns  = "full_start_ns"
to_ns    = "full_end_ns"

# =============================================================================
# Hand-off views
# =============================================================================
# make handoff writes these text views from the signed-off build, and the
# committed copies under handoff/ must equal them.
[[rebuilt]]
committed = "handoff/gadwall_channel/*.lib"
built     = "build/handoff/gadwall_channel/*.lib"

[[rebuilt]]
committed = "handoff/gadwall_channel/*.lef"
built     = "build/handoff/gadwall_channel/*.lef"

[[rebuilt]]
committed = "handoff/gadwall_channel/*.sdc"
built     = "build/handoff/gadwall_channel/*.sdc"

[[rebuilt]]
committed = "handoff/gadwall_channel/*_scan_chains.txt"
built     = "build/handoff/gadwall_channel/*_scan_chains.txt"

[[rebuilt]]
committed = "handoff/gadwall_channel/*_unchained_flops.txt"
built     = "build/handoff/gadwall_channel/*_unchained_flops.txt"
