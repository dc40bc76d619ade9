source [file join [file dirname [info script]] common.tcl]

read_design 11_route
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer

source [file join [file dirname [info script]] eco.tcl]

check_macros
global_connect
check_supplies

# final views; the SPEF is the eco's last extraction
write_db $out_dir/${design}_final.odb
write_def $out_dir/${design}_final.def
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $out_dir/${design}_final.v
write_spef $out_dir/${design}_final.spef
report_scenes 12
