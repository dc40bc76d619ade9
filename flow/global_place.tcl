source [file join [file dirname [info script]] common.tcl]

load_stage 4_scan_swap
read_constraints
source $platform_dir/setRC.tcl

# scan inputs stay open until the chains are stitched after this stage
check_constraints $out_dir/reports/5_check_setup.rpt */SI

global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $place_pad -pad_right $place_pad

# cells are not on rows yet, so only their supply pins are checked here
check_macros
check_supplies 0
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage 5_global_place
