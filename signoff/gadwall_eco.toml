# gadwall_eco.toml: sign-off of the record interrupt ECO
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

# The partition is not touched by the ECO, so its views and its own
# sign-off run come from the release's build. make signoff writes that run
# under build/signoff; a run judged elsewhere is named with
# -D partition_report=PATH.
[vars]
partition_views  = "build/gadwall_channel/results/ihp-sg13g2/gadwall_channel/base"
partition_report = "build/signoff/gadwall_channel/report.json"

# The patched copy's own synthesis, and the ECO's layout on the released
# routed top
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
[power]
workload = "test=workload,mem_phase_ps=4700,seed=7"

# =============================================================================
# Hand-off views of the changed top
# =============================================================================
# make handoff-eco writes these text views from the ECO's database, and the
# committed copies under handoff/gadwall_eco/ must equal them.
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
# Released layout
# =============================================================================
# The ECO starts from the released routed top. Ports, pins, pin order and
# outline stay as released, and every released cell keeps its place. The
# differences, in the names that the check prints:
# - the copied cones (eco_cell_*, eco_net_*) and the three new flops, each
#   with its tie cell, hung on clk_cfg leaves of the tree
# - a buffer for the new loads of records_done[0] (eco_fanout_*) and delay
#   cells before four data pins of the new cones (eco_hold_*)
# - the released cones of axi_irq and axi_rdata[3], swept where the patch
#   left them without loads, a hold buffer and a repeater among them
# - the next state of axi_irq and axi_rdata[3], and the scan input of each
#   flop that now follows a new one in chain 43
[frozen]
start  = "build/gadwall/results/ihp-sg13g2/gadwall/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic", "netlist"]
except = ["u_register_file.eco_*", "u_register_file.irq_enable_q[3]*", "u_register_file.irq_status_q[3]*",
          "u_register_file.records_done_parity_q*",
          "u_register_file._1454_", "u_register_file._1458_", "u_register_file._1464_", "u_register_file._1465_",
          "u_register_file._1466_", "u_register_file._1714_", "u_register_file._1717_", "u_register_file._1718_",
          "u_register_file._1719_", "u_register_file._1720_", "u_register_file._1721_", "u_register_file._1722_",
          "u_register_file._1723_", "u_register_file.hold7657", "u_register_file.wire4754",
          "u_register_file.axi_irq*", "u_register_file.axi_rdata[3]*",
          "u_register_file.error_q[2]*", "u_register_file.irq_status_q[2]*"]
reason = "the record interrupt's cones and flops are added to the register file and stitched into chain 43, and the released cones of axi_irq and axi_rdata[3] that they replace are removed"

# =============================================================================
# Goals
# =============================================================================
# From the patch's first synthesis and placement: 86 gates copied from the
# patched cones (23 more are taken from released gates of the same function
# on the same nets), the three scan flops and their three tie cells, and
# the five cells that placement adds for the new loads: a buffer where
# records_done[0] would drive nine, and a delay cell on each data pin under
# the hold guard on the released extraction.
[[goal]]
figure = "cells_added"
max    = 97

# The check counts a net as rerouted when its wires differ, and counts new
# and removed nets too. From the first synthesis and placement: 97 new nets,
# 15 nets of the swept gates, 94 released nets whose pins change (cone
# inputs, data pins, clock leaves, scan links), and 107 released nets whose
# Metal1 or Metal2 wires lie within ECO_PIN_CLEARANCE of a new cell, since
# the router reaches those pins only from Metal2. That is 313; the held nets
# that the first routing round's markers name add about one in thirty, which
# gives 324. The draft goal of 207 matches only the nets whose pins change
# at its 115 new cells (115 new and 92 released), with neither the nets over
# the new cells, the swept nets nor the marker round.
[[goal]]
figure = "nets_rerouted"
max    = 324
