source [file join [file dirname [info script]] common.tcl]

if {![info exists ::env(ECO_START_DB)] || ![file exists $::env(ECO_START_DB)]} {
  fail "no ECO_START_DB"
}
set ::clock_tree_built 1
read_corners
read_db $::env(ECO_START_DB)
read_dont_use
set_mode func
set_mode shift
define_scene shift_ss -mode shift -liberty $slow_libs
define_scene shift_ff -mode shift -liberty $fast_libs
set_mode func
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the buffer between a port and the logic, found from the port's net
proc port_buffer {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    fail "port $name has no buffer of its own ([net_pins $net])"
  }
  return [[lindex $iterms 0] getInst]
}

proc buffer_pin {inst io} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {($io eq "in" && [$iterm isInputSignal]) || ($io eq "out" && [$iterm isOutputSignal])} {
      return $iterm
    }
  }
  fail "[$inst getName] has no signal $io pin"
}

# base layers before the change
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# free spare AND gates: both inputs on their group's tie net
set free {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $eco_m1_gate} {
    continue
  }
  set tied 1
  foreach pin {A B} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || ![string match spare_*_tie [$net getName]]} {
      set tied 0
    }
  }
  if {$tied && [[$inst findITerm Y] getNet] eq "NULL"} {
    lappend free $inst
  }
}
puts "eco M1: [llength $free] free spare $eco_m1_gate"

# the reset pin's net behind its input buffer
set reset_buffer [port_buffer $eco_m1_reset]
set reset_net [[buffer_pin $reset_buffer out] getNet]

# each output: the nearest free spare AND between its last register and its
# port buffer, the reset on the other input
set touched [list [$reset_net getName]]
set used {}
global_route -start_incremental
foreach output $eco_m1_outputs {
  set buffer [port_buffer $output]
  set input [buffer_pin $buffer in]
  set data_net [$input getNet]
  lassign [centre $buffer] x y
  set nearest ""
  set distance 0
  foreach gate $free {
    lassign [centre $gate] gx gy
    set d [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$nearest eq "" || $d < $distance} {
      set nearest $gate
      set distance $d
    }
  }
  if {$nearest eq "" || $distance > round($eco_m1_reach * $dbu)} {
    fail [format "no free spare %s within %.1f um of the port buffer of %s" $eco_m1_gate $eco_m1_reach $output]
  }
  set free [lsearch -all -inline -not -exact $free $nearest]
  set tie_net [[$nearest findITerm A] getNet]
  $nearest setDoNotTouch 0
  $tie_net setDoNotTouch 0
  [$nearest findITerm A] disconnect
  [$nearest findITerm B] disconnect
  [$nearest findITerm A] connect $data_net
  [$nearest findITerm B] connect $reset_net
  set gated_net [odb::dbNet_create $block eco_m1_$output]
  [$nearest findITerm Y] connect $gated_net
  $buffer setDoNotTouch 0
  $input disconnect
  $input connect $gated_net
  $buffer setDoNotTouch 1
  $nearest setDoNotTouch 1
  $tie_net setDoNotTouch 1
  lappend touched [$data_net getName] [$tie_net getName] [$gated_net getName]
  lappend used [list [$nearest getName] $output [format %.2f [expr {double($distance) / $dbu}]]]
  puts [format "eco M1: %s through %s, %.2f um from its port buffer %s" $output [$nearest getName] \
    [expr {double($distance) / $dbu}] [$buffer getName]]
}

# new wires for the changed nets only
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -verbose
detailed_route -output_drc $out_dir/reports/13_m1_drc.rpt \
  -bottom_routing_layer $signal_bottom_layer -top_routing_layer $signal_top_layer
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  fail "$violations router violations after the change"
}

# base layers after the change: every cell, fill included, as it was
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    fail "the change added $name"
  }
  if {[dict get $cells_before $name] ne [cell_state $inst]} {
    fail "the change moved or resized $name"
  }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
  fail "the change removed cells"
}
set rewired {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    lappend rewired $name
  }
}
drt::check_drc -output_file $out_dir/reports/13_m1_drc_check.rpt
set markers [$block findMarkerCategory DRC]
if {$markers eq "NULL"} {
  fail "the rule check stored no markers"
}
if {[$markers getMarkerCount] > 0} {
  fail "[$markers getMarkerCount] rule violations after the change, listed in $out_dir/reports/13_m1_drc_check.rpt"
}
global_connect
check_supplies

# the new paths on extracted wires, each mode and corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/${design}_final.spef
foreach scene {ss ff shift_ss shift_ff} {
  read_spef -corner $scene $out_dir/${design}_final.spef
}
read_modes
set report [open $out_dir/reports/13_m1.rpt w]
puts $report "spares used"
foreach entry $used {
  puts $report [format "  %-24s %-16s %6s um from the port buffer" {*}$entry]
}
puts $report "nets rewired: [llength $rewired] ([join $rewired {, }])"
puts $report "nets given new wires: [llength $touched]"
puts $report [format "\n  %-6s %-9s %-16s %9s %9s" mode scene output setup_ps hold_ps]
foreach {mode scenes} {func {ss ff} shift {shift_ss shift_ff}} {
  set_mode $mode
  foreach scene $scenes {
    foreach output $eco_m1_outputs {
      set setup [get_property [lindex [find_timing_paths -from [get_ports $eco_m1_reset] -to [get_ports $output] \
        -path_delay max -scenes $scene] 0] slack]
      set hold [get_property [lindex [find_timing_paths -from [get_ports $eco_m1_reset] -to [get_ports $output] \
        -path_delay min -scenes $scene] 0] slack]
      puts $report [format "  %-6s %-9s %-16s %9.1f %9.1f" $mode $scene $output $setup $hold]
    }
  }
}
set_mode func
close $report
puts [read [open $out_dir/reports/13_m1.rpt]]
set out [open $out_dir/spares_used.txt w]
foreach entry $used {
  puts $out [join $entry " "]
}
close $out

write_db $out_dir/${design}_final.odb
write_def $out_dir/${design}_final.def
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $out_dir/${design}_final.v
report_scenes 13
