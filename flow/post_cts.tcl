source [file join [file dirname [info script]] common.tcl]

load_corner_stage 8_cts
check_modes 9
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer

estimate_parasitics -placement
report_clock_skew -scenes ss > $out_dir/reports/9_clock_skew.rpt
report_clock_latency -scenes ss > $out_dir/reports/9_clock_latency.rpt
report_scenes 9_tree

repair_electrical -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

if {[catch {check_placement -verbose -report_file_name $out_dir/reports/9_placement.rpt} message]} {
  fail "placement: $message"
}
check_macros
global_connect
check_supplies

estimate_parasitics -placement
report_scenes 9
save_stage 9_post_cts
