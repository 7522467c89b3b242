# -----------------------------------------------------------------------------
# signoff_layout.toml: layout tables of the ECO's sign-off configuration
# -----------------------------------------------------------------------------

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
name = "gadwall_channel"
lef  = "$partition_views/gadwall_channel.lef"
gds  = "build/gadwall_channel/results/ihp-sg13g2/gadwall_channel/base/6_final.gds"
lib  = { slow = "$partition_views/gadwall_channel_slow.lib", typical = "$partition_views/gadwall_channel_typ.lib", fast = "$partition_views/gadwall_channel_fast.lib" }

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
# Released layout
# =============================================================================
# The ECO starts from the released routed top. Ports, pins, pin order and
# outline stay as released. The netlist, the placement, the clock tree's
# sinks and the fill differ where the cones were copied in (cells eco_cell_*
# and their nets, three new flops with their tie cells) and where the old
# cones of axi_irq and axi_rdata[3] were swept. The names under except are
# those that the first run of the check printed.
[frozen]
start  = "build/gadwall/results/ihp-sg13g2/gadwall/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
except = ["u_register_file/eco_*", "u_register_file/irq_enable_q[3]*", "u_register_file/irq_status_q[3]*",
          "u_register_file/records_done_parity_q*"]
reason = "the record interrupt's cones and flops are added to the register file, and the released cones of axi_irq and axi_rdata[3] that they replace are removed"

# =============================================================================
# Goals
# =============================================================================
# From the patch's first synthesis and placement: 109 gates of the two
# changed and three new registers' cones, the three scan flops and their
# three tie cells, and 207 nets routed again.
[[goal]]
figure = "cells_added"
max    = 115

[[goal]]
figure = "nets_rerouted"
max    = 207
