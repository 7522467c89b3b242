# -----------------------------------------------------------------------------
# plan.tcl: outline, bank and pin plan from floorplan.py
# -----------------------------------------------------------------------------
set plan_dir $::env(CHANNEL_PLAN)
file mkdir $plan_dir

exec $::env(PYTHON_EXE) flow/floorplan.py \
  --sites        $::env(CHANNEL_SITES) \
  --rows         $::env(CHANNEL_ROWS) \
  --margin-sites $::env(CHANNEL_MARGIN_SITES) \
  --margin-rows  $::env(CHANNEL_MARGIN_ROWS) \
  --bank-channel $::env(CHANNEL_BANK_CHANNEL) \
  --east-column  $::env(CHANNEL_EAST_COLUMN) \
  --halo         {*}$::env(CHANNEL_HALO) \
  --lef          [lindex $::env(ADDITIONAL_LEFS) 0] \
  --master       $::env(SRAM_MASTER) \
  --netlist      $::env(RESULTS_DIR)/1_2_yosys.v \
  --stat         $::env(REPORTS_DIR)/synth_stat.txt \
  --pin-layer    $::env(CHANNEL_PIN_LAYER) \
  --out          $plan_dir >@ stdout

source $plan_dir/plan.tcl
