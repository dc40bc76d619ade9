source [file join [file dirname [info script]] common.tcl]

load_corner_stage 10_global_route
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer

# the guides are made again from the repaired netlist
global_route -verbose
detailed_route -output_drc $out_dir/reports/11_drc.rpt \
  -bottom_routing_layer $signal_bottom_layer -top_routing_layer $signal_top_layer
set violations [detailed_route_num_drvs]
puts "router violations: $violations"

filler_placement $filler_cells
global_connect
check_supplies
if {[catch {check_placement -verbose -report_file_name $out_dir/reports/11_placement.rpt} message]} {
  fail "placement: $message"
}

save_stage 11_route
