# gadwall_eco.toml: sign-off of release 1.2.1, the metal-only change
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

# The partition is not touched by the change, so its views, GDS and own
# sign-off run come from release 1.2's build. make signoff writes that run
# under build/signoff; a run judged elsewhere is named with
# -D partition_report=PATH.
[vars]
partition_views  = "build/gadwall_channel/results/ihp-sg13g2/gadwall_channel/base"
partition_report = "build/signoff/gadwall_channel/report.json"

# The patched copy's own synthesis, and the change's layout on release
# 1.2's routed top
[files]
synth = "build/eco/results/ihp-sg13g2/gadwall/base/1_2_yosys.v"
odb   = "build/eco/results/ihp-sg13g2/gadwall/eco/6_final.odb"
gds   = "build/eco/results/ihp-sg13g2/gadwall/eco/6_final.gds"

# =============================================================================
# Macros
# =============================================================================
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name   = "gadwall_channel"
lef    = "$partition_views/gadwall_channel.lef"
gds    = "build/gadwall_channel/results/ihp-sg13g2/gadwall_channel/base/6_final.gds"
lib    = { slow = "$partition_views/gadwall_channel_slow.lib", typical = "$partition_views/gadwall_channel_typ.lib", fast = "$partition_views/gadwall_channel_fast.lib" }
report = "$partition_report"

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/gadwall_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gadwall_shift.sdc"]

# =============================================================================
# Scan ports in functional mode
# =============================================================================
# The specification times the scan ports in shift mode only. In functional
# mode they are held to a clk_smp budget of the project's own, so that the
# partitions' scan inputs stay constrained.
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 1.0]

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
# Power and the drop are taken over the workload's full-load window (R = 4,
# every channel enabled), which the bench marks with these two figures.
[power]
workload = "test=workload,mem_phase_ps=4700,seed=7"
from_ns  = "full_start_ns"
to_ns    = "full_end_ns"

# =============================================================================
# Hand-off views
# =============================================================================
# make handoff-eco writes these text views from the change's database, and
# the committed copies under handoff/gadwall_eco/ must equal them.
[[rebuilt]]
committed = "handoff/gadwall_eco/*.lib"
built     = "build/handoff/gadwall_eco/*.lib"

[[rebuilt]]
committed = "handoff/gadwall_eco/*.lef"
built     = "build/handoff/gadwall_eco/*.lef"

[[rebuilt]]
committed = "handoff/gadwall_eco/*.sdc"
built     = "build/handoff/gadwall_eco/*.sdc"

[[rebuilt]]
committed = "handoff/gadwall_eco/*_scan_chains.txt"
built     = "build/handoff/gadwall_eco/*_scan_chains.txt"

[[rebuilt]]
committed = "handoff/gadwall_eco/*_unchained_flops.txt"
built     = "build/handoff/gadwall_eco/*_unchained_flops.txt"

# =============================================================================
# Release 1.2's routed top
# =============================================================================
# Only spares, wires and vias change. The base layers, placement, ports,
# pins, outline and clock tree stay exactly as in release 1.2.
[frozen]
start = "build/gadwall/results/ihp-sg13g2/gadwall/base/6_final.odb"
keep  = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]

# =============================================================================
# Goals
# =============================================================================
# Fixed before the layout stages run. Every cell stays, and nets_rerouted
# counts the 26 nets that the gate-level change connects or disconnects
# (eco/command_ignored/nets.txt). The trunk stage, which would add the 60
# nets of eco/command_ignored/trunk_rule_nets.txt, is left out of the release
# (ECO_TRUNK_RULE in eco/layout.mk). make checks the count against the lists
# before the layout stages run.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
min    = 26
max    = 26

# =============================================================================
# Faults in the new logic
# =============================================================================
# Each patch changes the patched copy that make eco-sources writes, and must
# fail the bench.
[[fault]]
patch = "tests/faults/command_ignored_clear_lost.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/command_ignored_both_starts.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/command_ignored_no_interrupt.patch"
fails = "bench"
