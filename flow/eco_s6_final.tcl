# ECO S6, second step: the edited and routed design of flow/eco_s6.tcl,
# repaired to the margins of stage 12 by eco.tcl, and its final views.
source [file join [file dirname [info script]] common.tcl]

read_design 12_s6_edit
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer

source [file join [file dirname [info script]] eco.tcl]

check_macros
global_connect
check_supplies

write_db $out_dir/${design}_final.odb
write_def $out_dir/${design}_final.def
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $out_dir/${design}_final.v
write_spef $out_dir/${design}_final.spef
report_scenes 12
