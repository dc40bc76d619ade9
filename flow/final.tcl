source [file join [file dirname [info script]] common.tcl]

read_design 11_route
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer

source [file join [file dirname [info script]] eco.tcl]

check_macros
global_connect
check_supplies

# written before extraction, which drops the router's patches
write_db $out_dir/${design}_final.odb
write_def $out_dir/${design}_final.def
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $out_dir/${design}_final.v

# The constraints are read after the parasitics, as sign-off reads them, so
# that the port delays refer to the extracted clock arrivals.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/${design}_final.spef
foreach scene {ss ff shift_ss shift_ff} {
  read_spef -corner $scene $out_dir/${design}_final.spef
}
read_modes
check_modes 12
report_scenes 12
