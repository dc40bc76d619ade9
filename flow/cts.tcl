source [file join [file dirname [info script]] common.tcl]

load_corner_stage ${design}_placed 0
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# The SRAM clock pins leave the net while the tree is built, so that the
# builder does not balance them as registers, and are hung on the tree below.
set sram_terms [dict create]
foreach inst [macros] {
  if {![regexp {g_port\\?\[([0-5])\\?\].*u_sram_(low|high)} [$inst getName] -> port half]} {
    fail "macro [$inst getName] belongs to no input unit"
  }
  foreach pin $sram_clock_pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $clock_net} {
      fail "[$inst getName]/$pin is not on the clock net"
    }
    $iterm disconnect
    dict lappend sram_terms ${port}_$half $iterm
  }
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
foreach entry $tree {
  dict set tap_arrival [lindex $entry 1] [pin_arrival [iterm_name [lindex $entry 1]] ss]
}

proc hang {macro terms net tap location cell feeder_cell} {
  set pins {}
  foreach iterm $terms {
    $iterm connect $net
    lappend pins [iterm_name $iterm]
  }
  set driver [insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] \
    -location $location -buffer_name sram_clock_$macro -net_name sram_clock_$macro]
  set feeder [insert_buffer -buffer_cell $feeder_cell -load_pins [get_pins [get_full_name $driver]/A] \
    -location $tap -buffer_name sram_tap_$macro -net_name sram_tap_$macro]
  estimate_parasitics -placement
  return [list [list $driver $feeder] [pin_arrival [lindex $pins 0] ss]]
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

# Each SRAM takes its clock through a buffer beside its clock pins, fed from
# the tree pin whose arrival brings the macro sram_clock_lead ahead of the
# registers. The macro's inputs need 50 ps of hold, and the lead covers most
# of it. The two clock pins load 50 fF, so that buffer drives no long wire,
# and a second buffer beside the tree pin takes the wire between them, so
# that the tree sees one more light load and keeps its balance. Taps and cells
# are chosen by the arrival measured on each trial.
set hung {}
dict for {macro terms} $sram_terms {
  set x 0
  set y 0
  foreach iterm $terms {
    lassign [iterm_centre $iterm] ix iy
    set x [expr {$x + $ix / double([llength $terms])}]
    set y [expr {$y + $iy / double([llength $terms])}]
  }
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set ranked {}
  foreach entry $tree {
    lassign $entry net iterm
    lassign [iterm_centre $iterm] ix iy
    set distance [expr {(abs($ix - $x) + abs($iy - $y)) / double($dbu)}]
    if {$distance > $sram_tap_reach} {
      continue
    }
    set arrival [dict get $tap_arrival $iterm]
    set estimate [expr {$arrival + $sram_buffer_delay + $sram_wire_delay * $distance}]
    lappend ranked [list [expr {abs($estimate - $sram_target)}] $net $iterm $arrival]
  }
  if {[llength $ranked] == 0} {
    fail "no tree pin within $sram_tap_reach um of the clock pins of macro $macro"
  }
  set best ""
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$sram_tap_trials - 1}]] {
    lassign $candidate score net iterm arrival
    set tap [list [expr {[lindex [iterm_centre $iterm] 0] / double($dbu)}] [expr {[lindex [iterm_centre $iterm] 1] / double($dbu)}]]
    foreach cell $sram_clock_buffers {
      foreach feeder_cell $sram_tap_buffers {
        lassign [hang $macro $terms $net $tap $location $cell $feeder_cell] buffer sram_arrival
        set miss [expr {abs($register_arrival - $sram_arrival - $sram_clock_lead)}]
        if {$best eq "" || $miss < [lindex $best 0]} {
          set best [list $miss $net $arrival $cell $tap $feeder_cell]
        }
        unhang $buffer $terms
      }
    }
  }
  lassign $best miss net arrival cell tap feeder_cell
  hang $macro $terms $net $tap $location $cell $feeder_cell
  lappend hung [list $macro [$net getName] $feeder_cell $cell $arrival [iterm_name [lindex $terms 0]]]
}

# leads against the registers as the hung SRAMs left them
set register_arrival [mean_clock_arrival clk ss]
set report [open $out_dir/reports/8_sram_clock.rpt w]
puts $report [format "registers: mean clock arrival %.1f ps at ss" $register_arrival]
puts $report [format "%-8s %-24s %-20s %-20s %7s %7s %7s" macro tap tap_buffer buffer tap_ps sram_ps lead_ps]
set misses 0
foreach entry $hung {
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
  fail "$misses SRAM clocks are off their lead by more than $sram_clock_tolerance ps"
}

detailed_placement
if {[catch {check_placement -verbose -report_file_name $out_dir/reports/8_placement.rpt} message]} {
  fail "placement: $message"
}
global_connect
check_supplies
save_stage 8_cts
