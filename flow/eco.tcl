set eco_spef $out_dir/12_eco.spef
set eco_report_file $out_dir/reports/12_eco.rpt

proc read_extracted {} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::eco_spef
  foreach scene {ss ff shift_ss shift_ff} {
    read_spef -corner $scene $::eco_spef
  }
}

proc count_under {side scene limit} {
  set ends {}
  foreach path [find_timing_paths -path_delay $side -scenes $scene -slack_max $limit \
      -group_path_count 1000000 -endpoint_path_count 1] {
    if {[get_property $path slack] < $limit} {
      lappend ends [get_full_name [get_property $path endpoint]]
    }
  }
  return [llength [lsort -unique $ends]]
}

# slack in each scene, slew and load in each mode
proc eco_figures {} {
  set rows {}
  foreach {mode scenes} {func {ss ff} shift {shift_ss shift_ff}} {
    set_mode $mode
    foreach scene $scenes {
      lappend rows [list $mode $scene \
        [worst_slack -max -scene $scene] [count_under max $scene 0] [count_under max $scene $::eco_setup_margin] \
        [worst_slack -min -scene $scene] [count_under min $scene 0] [count_under min $scene $::eco_hold_margin]]
    }
    lappend rows [list $mode limits \
      [sta::max_slew_violation_count] [sta::max_slew_check_slack_limit] \
      [sta::max_capacitance_violation_count] [sta::max_capacitance_check_slack_limit]]
  }
  set_mode func
  return $rows
}

proc under_margins {figures} {
  foreach row $figures {
    if {[lindex $row 1] eq "limits"} {
      lassign $row mode scene slews slew_share loads load_share
      if {$slews > 0 || $loads > 0 || 100 * $slew_share < $::eco_slew_margin || 100 * $load_share < $::eco_cap_margin} {
        return 1
      }
    } elseif {[lindex $row 4] > 0 || [lindex $row 7] > 0} {
      return 1
    }
  }
  return 0
}

proc write_figures {file title figures} {
  puts $file "\n$title"
  puts $file [format "  %-6s %-9s %9s %6s %9s %9s %6s %9s" mode scene setup_ps viol in_margin hold_ps viol in_margin]
  foreach row $figures {
    if {[lindex $row 1] ne "limits"} {
      lassign $row mode scene setup setup_count setup_under hold hold_count hold_under
      puts $file [format "  %-6s %-9s %9.1f %6d %9d %9.1f %6d %9d" \
        $mode $scene $setup $setup_count $setup_under $hold $hold_count $hold_under]
    }
  }
  puts $file [format "  %-6s %10s %14s %10s %14s" mode slew_viol slew_left_pct cap_viol cap_left_pct]
  foreach row $figures {
    if {[lindex $row 1] eq "limits"} {
      lassign $row mode scene slews slew_share loads load_share
      puts $file [format "  %-6s %10d %14.1f %10d %14.1f" $mode $slews [expr {100 * $slew_share}] $loads [expr {100 * $load_share}]]
    }
  }
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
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

proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

proc frozen_state {} {
  set block [ord::get_db_block]
  set state [list [[$block getDieArea] ll] [[$block getDieArea] ur] [[$block getCoreArea] ll] [[$block getCoreArea] ur]]
  foreach inst [macros] {
    lappend state [$inst getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
  }
  return $state
}

set dont_use_cells {}
foreach line [split [read [open $dont_use_file]] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend dont_use_cells $line
  }
}

# routed design, extracted
set frozen [frozen_state]
read_extracted

# The constraints are read after the parasitics, as sign-off reads them, so
# that the port delays refer to the extracted clock arrivals. They are not
# read again after the edits, so a changed clock net shows in the report.
read_modes
check_modes 12
set before [eco_figures]
set report [open $eco_report_file w]
puts $report "margins: setup $eco_setup_margin ps, hold $eco_hold_margin ps, slew $eco_slew_margin%, capacitance $eco_cap_margin%"
write_figures $report "before: routed design" $before

if {![under_margins $before]} {
  puts "eco: nothing under the margins, the routed design is kept as it is"
  puts $report "\nnothing under the margins: no edits"
  set after $before
} else {
  set block [ord::get_db_block]
  remove_fillers
  set cells_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
  }
  set pins_before {}
  foreach net [signal_nets] {
    dict set pins_before [$net getName] [net_pins $net]
  }

  # repair, hold last
  global_route -start_incremental
  repair_electrical -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin

  # Cells that the repair left where they were are locked while the new and
  # resized ones are legalized, so that no other net needs new wires.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # edits
  set added {}
  set resized 0
  set moved 0
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $cells_before $name]} {
      dict incr added $master
    } elseif {$master ne [lindex [dict get $cells_before $name] 0]} {
      incr resized
    } elseif {[dict get $cells_before $name] ne [cell_state $inst]} {
      incr moved
    } else {
      continue
    }
    dict set changed $name 1
    if {$master in $dont_use_cells} {
      fail "eco cell $name is a $master, which is on the do-not-use list"
    }
  }
  set removed 0
  foreach name [dict keys $cells_before] {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }

  # new wires for every net whose pins changed or moved
  set rerouted 0
  set clock_nets 0
  foreach net [signal_nets] {
    set name [$net getName]
    set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {$touched} {
        break
      }
      set touched [dict exists $changed [[$iterm getInst] getName]]
    }
    if {!$touched} {
      continue
    }
    incr rerouted
    if {[$net getSigType] eq "CLOCK"} {
      incr clock_nets
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -verbose
  detailed_route -output_drc $out_dir/reports/12_drc.rpt \
    -bottom_routing_layer $signal_bottom_layer -top_routing_layer $signal_top_layer
  set violations [detailed_route_num_drvs]
  filler_placement $filler_cells
  global_connect

  read_extracted
  set after [eco_figures]

  puts $report "\nedits: $resized resized, $moved moved, $removed removed, $rerouted nets rerouted ($clock_nets of the clock), $violations router violations"
  puts $report "cells added"
  set total 0
  foreach master [lsort [dict keys $added]] {
    puts $report [format "  %-28s %6d" $master [dict get $added $master]]
    incr total [dict get $added $master]
  }
  puts $report [format "  %-28s %6d" total $total]
  if {$violations > 0} {
    close $report
    fail "$violations router violations after the eco"
  }
}

write_figures $report "after" $after
if {[under_margins $after]} {
  puts $report "\nstill under a margin after the eco"
  puts "eco: the design is still under a margin, see $eco_report_file"
}
close $report
puts [read [open $eco_report_file]]

# checks of the result, with or without edits
if {[catch {check_placement -verbose -report_file_name $out_dir/reports/12_placement.rpt} message]} {
  fail "placement: $message"
}
drt::check_drc -output_file $out_dir/reports/12_drc_check.rpt
set markers [[ord::get_db_block] findMarkerCategory DRC]
if {$markers eq "NULL"} {
  fail "the rule check stored no markers"
}
if {[$markers getMarkerCount] > 0} {
  fail "[$markers getMarkerCount] rule violations after the eco, listed in $out_dir/reports/12_drc_check.rpt"
}
if {[frozen_state] ne $frozen} {
  fail "the eco changed the outline or a macro"
}
