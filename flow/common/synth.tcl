# -----------------------------------------------------------------------------
# synth.tcl: hierarchical synthesis with inferred clock gates
# -----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# =============================================================================
# Coarse synthesis
# =============================================================================
set extra_map "-extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v"

synth -run :fine
keep_hierarchy
synth -flatten -run coarse:fine {*}$extra_map

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

synth -top $::env(DESIGN_NAME) -run fine: {*}$extra_map

chformal -remove
delete t:\$print
opt -purge

# =============================================================================
# Registers
# =============================================================================
# Register cells take the name of the net they drive, so that the netlist
# keeps the RTL's register names for equivalence and scan.
splitnets
yosys rename -wire t:\$_*DFF*

# Each enable of enough flops becomes a clock gate ahead of flop mapping. Its
# test input is tied low here and joined to scan_en in the floorplan.
clockgate -pos $::env(CLOCK_GATE_CELL) $::env(CLOCK_GATE_PORTS) \
  -tie_lo $::env(CLOCK_GATE_TEST_PIN) -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

# =============================================================================
# Logic mapping
# =============================================================================
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# =============================================================================
# Reports and netlist
# =============================================================================
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
