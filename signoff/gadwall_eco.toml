# gadwall_eco.toml: sign-off configuration of the record interrupt ECO
include = "signoff/gadwall.limits.toml"

# The patched copy that make eco-sources writes. Its design.json names every
# file from the project's root.
design = "build/eco/src/design.json"

# The top is 5.3 by 2.0 mm with four partitions, so every tool gets three
# times its usual time.
patience = 3

# clk_cfg is clk_smp divided by two with rising edges aligned, and the two
# are timed together.
related_clocks = [["clk_smp", "clk_cfg"]]

# The partition is not touched by the ECO, so its views come from the
# release's own build.
[vars]
partition_views = "build/gadwall_channel/results/ihp-sg13g2/gadwall_channel/base"

# =============================================================================
# Macros
# =============================================================================
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "gadwall_channel"
lef  = "$partition_views/gadwall_channel.lef"
gds  = "build/gadwall_channel/results/ihp-sg13g2/gadwall_channel/base/6_final.gds"
lib  = { slow = "$partition_views/gadwall_channel_slow.lib", typical = "$partition_views/gadwall_channel_typ.lib", fast = "$partition_views/gadwall_channel_fast.lib" }

# =============================================================================
# Crossings
# =============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["*write_gray_q", "*smp_request_q", "*smp_acknowledge_q"]
reason = "stream FIFO write pointer (Gray) and write-side flush handshake into clk_mem"

[[crossing]]
scheme = "synchroniser"
from   = ["*read_gray_q", "*mem_request_q", "*mem_acknowledge_q"]
reason = "stream FIFO read pointer (Gray) and read-side flush handshake into clk_smp"

[[crossing]]
scheme = "reset"
from   = ["rst_smp_n", "rst_cfg_n", "rst_mem_n"]
modes  = ["func"]
reason = "asynchronous resets, each released through the two-stage synchronizer of its own clock"

# =============================================================================
# Constant outputs and unread inputs
# =============================================================================
[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "every register is a 32-bit word, so the byte address bits below the word select nothing"

[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]", "axi_rresp[1]"]
reason = "writes answer OKAY (00) or SLVERR (10) and reads always OKAY, so these response bits are always zero"

[[allow]]
what   = "constant_output"
names  = ["axi_rdata[27]", "axi_rdata[28]", "axi_rdata[29]", "axi_rdata[31]"]
reason = "no register drives these read-data bits, so they read zero, and the final netlist ties them low"

# =============================================================================
# Scan
# =============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, the top's chains on scan_in[47:40] and scan_out[47:40] and the clock gates' scan enables are added after synthesis"

# =============================================================================
# Power
# =============================================================================
[power]
workload = "test=workload,mem_phase_ps=4700,seed=7"
