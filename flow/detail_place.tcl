source [file join [file dirname [info script]] common.tcl]

load_stage 6_spare_cells
read_constraints
source $platform_dir/setRC.tcl
check_constraints $out_dir/reports/7_check_setup.rpt

# A buffer at every port, and electrical repair. scan_en is held at 0 by
# case analysis in this mode, which both steps take for a constant, so the
# case is lifted meanwhile: the port gets its buffer and its 16,600 loads a
# buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]
buffer_ports
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]

# The pins that a metal-only change joins to the spare gates at the AXI4-Lite
# pins get strong port buffers: the path from s_axi_aresetn to a handshake
# output has about 130 ps at SS once the OCV of the clock's latency is taken,
# and BUFx2 buffers at both ends left it 9 ps short at sign-off. The output
# buffers are held against later sizing. The reset's is not, because hold
# repair then put its buffer ahead of it, on the new path.
set port_master [[ord::get_db] findMaster $spare_port_buffer]
foreach name $spare_pins {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    fail "port $name has no buffer of its own"
  }
  set buffer [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    fail "port $name is joined to [[$buffer getMaster] getName], not to a buffer"
  }
  $buffer swapMaster $port_master
  if {[$bterm getIoType] eq "OUTPUT"} {
    $buffer setDoNotTouch 1
  }
}
detailed_placement

# setup repair on placed wires
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement

# legality and supplies
if {[catch {check_placement -verbose -report_file_name $out_dir/reports/7_placement.rpt} message]} {
  fail "placement: $message"
}
check_macros
global_connect
check_supplies

# timing at the slow corner, func mode
estimate_parasitics -placement
report_design_area > $out_dir/reports/7_area.rpt
report_worst_slack -max > $out_dir/reports/7_slack.rpt
report_wns >> $out_dir/reports/7_slack.rpt
report_tns >> $out_dir/reports/7_slack.rpt
report_worst_slack -min >> $out_dir/reports/7_slack.rpt
report_checks -path_delay max -group_path_count $report_paths -endpoint_path_count 1 \
  -format end > $out_dir/reports/7_worst_endpoints.rpt
report_checks -path_delay max -group_path_count $report_paths -endpoint_path_count 1 \
  -fields {input_pin slew cap fanout} -digits 1 > $out_dir/reports/7_worst_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/7_electrical.rpt
foreach file {7_area 7_slack} {
  puts [read [open $out_dir/reports/$file.rpt]]
}
set worst [worst_slack -max]
if {$worst < $wns_target_ps} {
  fail [format "placed setup slack %.1f ps is below %.1f ps" $worst $wns_target_ps]
}

# taps carry no logic and stay out of the netlist for equivalence
write_verilog -remove_cells [list $tap_master] $out_dir/${design}_placed.v
write_db $out_dir/${design}_placed.odb
write_def $out_dir/${design}_placed.def

# congestion estimate, not kept
global_route -allow_congestion -verbose -congestion_report_file $out_dir/reports/7_congestion.rpt
