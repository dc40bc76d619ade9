source [file join [file dirname [info script]] common.tcl]
set scan_stitch_procedures 1
source [file join [file dirname [info script]] scan_stitch.tcl]

load_corner_stage ${design}_placed 0
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# Each SRAM is clocked through its own clock gate beside the macro. The gate's
# clock pin leaves the net while the tree is built, so that the builder does
# not balance the macro as a register, and is hung on the tree below. A gate
# driving the macro's two clock pins (50 fF) took 60 to 130 ps, so a buffer
# beside the pins drives them and the gate sees one light load.
set sram_terms [dict create]
set sram_lead_pins [dict create]
foreach inst [macros] {
  if {![regexp {g_port\\?\[([0-5])\\?\].*u_sram_(low|high)} [$inst getName] -> port half]} {
    fail "macro [$inst getName] belongs to no input unit"
  }
  set gate ""
  foreach pin $sram_clock_pins {
    set driver ""
    foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
      fail "[$inst getName]/$pin is not driven by a clock gate"
    }
    if {$gate ne "" && $gate ne $driver} {
      fail "the clock pins of [$inst getName] have two gates"
    }
    set gate $driver
  }
  set iterm [$gate findITerm CLK]
  if {[$iterm getNet] ne $clock_net} {
    fail "[$gate getName]/CLK is not on the clock net"
  }
  $iterm disconnect
  dict set sram_terms ${port}_$half [list $iterm]
  dict set sram_lead_pins ${port}_$half "[$inst getName]/[lindex $sram_clock_pins 0]"

  set pins {}
  foreach pin $sram_clock_pins {
    lappend pins "[$inst getName]/$pin"
  }
  set box [[$inst findITerm [lindex $sram_clock_pins 0]] getBBox]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $pins] \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name sram_clock_${port}_$half -net_name sram_clock_${port}_$half
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer

# every register and clock gate hangs on a tree buffer or a gate
set bare 0
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    incr bare
  }
}
if {$bare > 0} {
  fail "$bare clock pins are left on the clock port net"
}

proc pin_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin]]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "no clock arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# input pins of the tree ahead of any clock gate, with the net that feeds them
set tree {}
set nets [list $clock_net]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend tree [list $net $iterm]
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}

# the arrival helper of the constraints measures a built tree only
set ::clock_tree_built 1
estimate_parasitics -placement
set register_arrival [mean_clock_arrival clk ss]
set sram_target [expr {$register_arrival - $sram_clock_lead}]
puts [format "registers: mean clock arrival %.1f ps at ss, SRAM target %.1f ps" $register_arrival $sram_target]

set trunk $clock_net
while {1} {
  set loads {}
  foreach iterm [$trunk getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    break
  }
  set trunk [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}
set trunk_pin [iterm_name [lindex $loads 0]]
set trunk_base [pin_arrival $trunk_pin ss]
puts [format "trunk: %s fans out to %d loads, %.1f ps at %s" [$trunk getName] [llength $loads] $trunk_base $trunk_pin]

# taps beside each input of the tree and beside the output of each driver
set candidates {}
set tapped {}
foreach entry $tree {
  lassign $entry net iterm
  dict set tap_arrival $iterm [pin_arrival [iterm_name $iterm] ss]
  lappend candidates $entry
  set driver [driver_of $net]
  if {$driver eq "" || [$net getName] in $tapped} {
    continue
  }
  lappend tapped [$net getName]
  set output [$driver findITerm Y]
  dict set tap_arrival $output [pin_arrival [iterm_name $output] ss]
  lappend candidates [list $net $output]
}

proc hang {macro terms net tap cell feeder_cell} {
  global sram_lead_pins
  set pins {}
  foreach iterm $terms {
    [$iterm getInst] swapMaster [[ord::get_db] findMaster $cell]
    $iterm connect $net
    lappend pins [iterm_name $iterm]
  }
  set feeder [insert_buffer -buffer_cell $feeder_cell -load_pins [get_pins $pins] \
    -location $tap -buffer_name sram_tap_$macro -net_name sram_tap_$macro]
  estimate_parasitics -placement
  return [list [list $feeder] [pin_arrival [dict get $sram_lead_pins $macro] ss]]
}

# Taps load the trunk, which delays every register behind it. The registers'
# mean is measured once a round, and between rounds it is followed by the
# arrival at the first net where the tree fans out.
proc register_estimate {} {
  global register_arrival trunk_pin trunk_base
  return [expr {$register_arrival + [pin_arrival $trunk_pin ss] - $trunk_base}]
}

proc unhang {buffers terms} {
  foreach iterm $terms {
    $iterm disconnect
  }
  foreach buffer $buffers {
    set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

# Each SRAM's clock gate stands beside the macro's clock pins (50 fF) and
# takes its clock from a buffer, the tap, at the tree pin whose arrival brings
# the macro sram_clock_lead ahead of the registers. The macro's inputs need
# 50 ps of hold, and the lead covers most of it. The tap drives the wire to the
# gate, so that the tree sees one more light load. A tap stands beside a pin
# of the tree or beside the driver of a net, where its load delays every
# branch of the net alike. Taps, tap buffers and gate sizes are chosen by the
# arrival at the macro's pins measured on each trial.
proc hang_best {macro terms trials reach} {
  global candidates tap_arrival dbu register_arrival sram_target sram_buffer_delay \
    sram_wire_delay sram_gate_cells sram_tap_buffers sram_clock_lead sram_strong_tap_gain
  set x 0
  set y 0
  foreach iterm $terms {
    lassign [iterm_centre $iterm] ix iy
    set x [expr {$x + $ix / double([llength $terms])}]
    set y [expr {$y + $iy / double([llength $terms])}]
  }
  set ranked {}
  foreach entry $candidates {
    lassign $entry net iterm
    lassign [iterm_centre $iterm] ix iy
    set distance [expr {(abs($ix - $x) + abs($iy - $y)) / double($dbu)}]
    if {$distance > $reach} {
      continue
    }
    set arrival [dict get $tap_arrival $iterm]
    set estimate [expr {$arrival + $sram_buffer_delay + $sram_wire_delay * $distance}]
    lappend ranked [list [expr {abs($estimate - $sram_target)}] $net $iterm $arrival]
  }
  if {[llength $ranked] == 0} {
    fail "no tree pin within $reach um of the clock pins of macro $macro"
  }
  set best [dict create]
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$trials - 1}]] {
    lassign $candidate score net iterm arrival
    set tap [list [expr {[lindex [iterm_centre $iterm] 0] / double($dbu)}] [expr {[lindex [iterm_centre $iterm] 1] / double($dbu)}]]
    foreach cell $sram_gate_cells {
      foreach feeder_cell $sram_tap_buffers {
        lassign [hang $macro $terms $net $tap $cell $feeder_cell] buffer sram_arrival
        set miss [expr {abs([register_estimate] - $sram_arrival - $sram_clock_lead)}]
        if {![dict exists $best $feeder_cell] || $miss < [lindex [dict get $best $feeder_cell] 0]} {
          dict set best $feeder_cell [list $miss $net $arrival $cell $tap $feeder_cell]
        }
        unhang $buffer $terms
      }
    }
  }

  # the strong tap buffer loads the tree pin four times as much as the
  # light one, so it is taken only where it brings the lead clearly nearer
  set choice [dict get $best [lindex $sram_tap_buffers 0]]
  foreach feeder_cell [lrange $sram_tap_buffers 1 end] {
    if {[lindex [dict get $best $feeder_cell] 0] + $sram_strong_tap_gain < [lindex $choice 0]} {
      set choice [dict get $best $feeder_cell]
    }
  }
  lassign $choice miss net arrival cell tap feeder_cell
  set ::sram_buffers($macro) [lindex [hang $macro $terms $net $tap $cell $feeder_cell] 0]
  return [list $macro [$net getName] $feeder_cell $cell $arrival [dict get $::sram_lead_pins $macro]]
}

set hung [dict create]
dict for {macro terms} $sram_terms {
  dict set hung $macro [hang_best $macro $terms $sram_tap_trials $sram_tap_reach]
}

# Strong taps on the trunk delay the registers behind it, so a macro hung
# early can end off its lead. Such a macro is hung once more, against the
# registers' new mean, with three times the trials and twice the reach,
# because the estimate that ranks the taps misses most near the root, and a
# macro in a corner may find no tap of the right arrival close by.
foreach round {1 2} {
  set register_arrival [mean_clock_arrival clk ss]
  set trunk_base [pin_arrival $trunk_pin ss]
  set sram_target [expr {$register_arrival - $sram_clock_lead}]
  dict for {macro entry} $hung {
    set lead [expr {$register_arrival - [pin_arrival [lindex $entry end] ss]}]
    puts [format "round %d: macro %s %.1f ps ahead of the registers at %.1f ps" $round $macro $lead $register_arrival]
    if {abs($lead - $sram_clock_lead) > $sram_clock_tolerance} {
      puts [format "round %d: macro %s is %.1f ps ahead of the registers, hung again" $round $macro $lead]
      unhang $sram_buffers($macro) [dict get $sram_terms $macro]
      dict set hung $macro [hang_best $macro [dict get $sram_terms $macro] [expr {3 * $sram_tap_trials}] [expr {2 * $sram_tap_reach}]]
    }
  }
}

# leads against the registers as the hung SRAMs left them
set register_arrival [mean_clock_arrival clk ss]
set report [open $out_dir/reports/8_sram_clock.rpt w]
puts $report [format "registers: mean clock arrival %.1f ps at ss" $register_arrival]
puts $report [format "%-8s %-24s %-20s %-20s %7s %7s %7s" macro tap tap_buffer buffer tap_ps sram_ps lead_ps]
set misses 0
dict for {macro entry} $hung {
  lassign $entry macro net feeder_cell cell arrival pin
  set sram_arrival [pin_arrival $pin ss]
  set lead [expr {$register_arrival - $sram_arrival}]
  puts $report [format "%-8s %-24s %-20s %-20s %7.1f %7.1f %7.1f" $macro $net $feeder_cell $cell $arrival $sram_arrival $lead]
  if {abs($lead - $sram_clock_lead) > $sram_clock_tolerance} {
    incr misses
  }
}
close $report
puts [read [open $out_dir/reports/8_sram_clock.rpt]]
if {$misses > 0} {
  write_db $out_dir/8_cts_failed.odb
  fail "$misses SRAM clocks are off their lead by more than $sram_clock_tolerance ps"
}

# Scan chains by clock leaf. A chain link between two flops of one leaf
# shares the whole clock path and needs no hold buffer in shift mode, while
# half the links of the placement's chains joined two leaves and took about
# 3,900 hold buffers. The flops are cut into chains again with each leaf's
# flops in a row. The chain list is written anew, and the placement's list
# stays in scan_chains_placed.txt.

# Each chain keeps its ports: its head is the net that carries scan_in to the
# first scan input, its tail the load on the last flop's output that leads to
# scan_out, each behind the port buffers.
set heads [dict create]
set tails [dict create]
for {set index 0} {$index < $scan_chains} {incr index} {
  set net [[$block findBTerm $scan_in_port\[$index\]] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next ""
        break
      }
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [output_net [$iterm getInst]]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  dict set heads $index $net

  set load [$block findBTerm $scan_out_port\[$index\]]
  set net [$load getNet]
  set stray ""
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      fail "$scan_out_port\[$index\] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      break
    }
    # Placement repair may reach the port through an inverter of the logic
    # and one of its own. The net before them carries the last flop's value,
    # so the chain ends there, and the repair's inverter goes once it drives
    # nothing.
    if {[string match INV* $master]} {
      set stray $driver
      break
    }
    if {![string match BUF* $master]} {
      fail "$scan_out_port\[$index\] is not driven from the end of a chain"
    }
    set load [$driver findITerm A]
    set net [$load getNet]
  }
  $load disconnect
  if {$stray ne ""} {
    set output [output_net $stray]
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      puts "scan_out\[$index\]: removed [$stray getName], which drove only the chain's end"
      odb::dbInst_destroy $stray
      odb::dbNet_destroy $output
    }
  }
  dict set tails $index $load
}

# leaves from south to north by their centre, the flops of each leaf together
set leaves [dict create]
foreach unit [scan_units] {
  set leaf [driver_of [[[lindex $unit 2 0] findITerm CLK] getNet]]
  if {$leaf eq ""} {
    fail "no clock driver at [[lindex $unit 2 0] getName]"
  }
  dict lappend leaves [$leaf getName] $unit
}
set ordered {}
dict for {leaf units} $leaves {
  set y 0
  foreach unit $units {
    set y [expr {$y + [lindex $unit 1]}]
  }
  lappend ordered [list [expr {$y / [llength $units]}] $leaf [lsort -integer -index 0 $units]]
}
set flat {}
foreach entry [lsort -real -index 0 $ordered] {
  foreach unit [lindex $entry 2] {
    lappend flat [linsert $unit end [lindex $entry 1]]
  }
}

# Within a band the runs of one leaf go east along its lower half and back
# west along its upper half, as in the placement's chains. Inside a run each
# link goes to the nearest flop not yet taken, which keeps the scan wire
# near that of the placement's chains.
proc nearest_path {units x y} {
  set path {}
  while {[llength $units] > 0} {
    set best 0
    set distance inf
    set index 0
    foreach unit $units {
      set d [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
      if {$d < $distance} {
        set distance $d
        set best $index
      }
      incr index
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend path $unit
    lassign $unit x y
  }
  return $path
}

set chains {}
foreach band [cut_bands $flat] {
  set runs {}
  set run {}
  foreach unit $band {
    if {[llength $run] > 0 && [lindex $unit 3] ne [lindex $run end 3]} {
      lappend runs $run
      set run {}
    }
    lappend run $unit
  }
  lappend runs $run
  set centres {}
  foreach run $runs {
    set x 0
    set y 0
    foreach unit $run {
      set x [expr {$x + [lindex $unit 0]}]
      set y [expr {$y + [lindex $unit 1]}]
    }
    lappend centres [list [expr {$x / [llength $run]}] [expr {$y / [llength $run]}] $run]
  }
  set centres [lsort -real -index 1 $centres]
  set half [expr {[llength $centres] / 2}]
  set order [concat [lsort -real -index 0 [lrange $centres 0 [expr {$half - 1}]]] \
    [lsort -real -decreasing -index 0 [lrange $centres $half end]]]
  set flops {}
  lassign [lindex $order 0] x y
  foreach entry $order {
    foreach unit [nearest_path [lindex $entry 2] $x $y] {
      lappend flops {*}[lindex $unit 2]
      lassign $unit x y
    }
  }
  lappend chains $flops
}
stitch $chains $heads $tails $out_dir/scan_chains.txt

# buffers that served the old links alone
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [output_net $inst]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set again 1
    }
  }
}
puts "scan chains by clock leaf: [dict size $leaves] leaves, $removed unloaded buffers removed"

detailed_placement
if {[catch {check_placement -verbose -report_file_name $out_dir/reports/8_placement.rpt} message]} {
  fail "placement: $message"
}
global_connect
check_supplies
save_stage 8_cts
