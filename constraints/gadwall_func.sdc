# -----------------------------------------------------------------------------
# gadwall_func.sdc: functional sign-off mode of the block top
# -----------------------------------------------------------------------------

# =============================================================================
# Mode
# =============================================================================
# functional mode: test logic off, regional gates follow their enables
set_case_analysis 0 [get_ports test_mode]
# functional mode: scan flops take their data inputs
set_case_analysis 0 [get_ports scan_en]

set ::gadwall_mode func
source [file join [file dirname [info script]] gadwall.sdc]
