source [file join [file dirname [info script]] common.tcl]

load_corner_stage 9_post_cts
check_modes 10
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer

global_route -verbose -congestion_report_file $out_dir/reports/10_congestion.rpt
estimate_parasitics -global_routing
report_scenes 10_routed

# repair on the routed wires, hold last
global_route -start_incremental
repair_electrical -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -verbose -congestion_report_file $out_dir/reports/10_congestion.rpt

if {[catch {check_placement -verbose -report_file_name $out_dir/reports/10_placement.rpt} message]} {
  fail "placement: $message"
}
check_macros
global_connect
check_supplies

estimate_parasitics -global_routing
report_scenes 10
save_stage 10_global_route
