source [file join [file dirname [info script]] settings.tcl]

# a derivative's own settings, over the node's
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}

foreach {name variable} {
  LAYOUT_NETLIST netlist
  LAYOUT_SDC sdc_file
  LAYOUT_SHIFT_SDC shift_sdc_file
  LAYOUT_DONT_USE dont_use_file
  LAYOUT_OUT out_dir
} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set $variable $::env($name)
  }
}
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
file mkdir $out_dir $out_dir/reports

proc fail {message} {
  puts stderr "layout check failed: $message"
  exit 1
}

proc read_libraries {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $::macro_lef
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# both corners, for the stages from the clock tree on
proc read_corners {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $::macro_lef
  define_corners ss ff
  foreach lib $::slow_libs {
    read_liberty -corner ss $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner ff $lib
  }
}

proc read_dont_use {} {
  if {![file exists $::dont_use_file]} {
    fail "no do-not-use list at $::dont_use_file"
  }
  set cells {}
  foreach line [split [read [open $::dont_use_file]] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend cells $line
    }
  }
  if {[llength $cells] == 0} {
    fail "do-not-use list $::dont_use_file is empty"
  }
  set_dont_use $cells
  puts "do-not-use: [llength $cells] cells"
}

# an SDC query that matches nothing only warns, so each query is counted
# while the file is read and an empty answer stops the stage
proc read_constraints {{mode ""} {file ""}} {
  if {$file eq ""} {
    set file $::sdc_file
  }
  set ::sdc_misses 0
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename $query counted_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [counted_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        puts stderr "constraint matches nothing: QUERY $args"
        incr ::sdc_misses
      }
      return $found
    }]
  }
  if {$mode eq ""} {
    read_sdc $file
  } else {
    read_sdc -mode $mode $file
  }
  foreach query $queries {
    rename $query {}
    rename counted_$query $query
  }
  if {$::sdc_misses > 0} {
    fail "$::sdc_misses queries in $file match nothing"
  }
}

proc load_stage {name} {
  read_libraries
  read_db $::out_dir/$name.odb
  read_dont_use
}

# Func is timed in the scenes of the two corners, shift in scenes of its own.
# Behind the tree the constraints are read once, with clock_tree_built set:
# read again in the same session, the port delays kept a reference pin that
# the clock no longer reached.
proc read_design {name {tree_built 1}} {
  set ::clock_tree_built $tree_built
  read_corners
  read_db $::out_dir/$name.odb
  read_dont_use
  set_mode func
  set_mode shift
  define_scene shift_ss -mode shift -liberty $::slow_libs
  define_scene shift_ff -mode shift -liberty $::fast_libs
  set_mode func
}

proc read_modes {} {
  read_constraints func $::sdc_file
  read_constraints shift $::shift_sdc_file
  set_mode func
}

proc load_corner_stage {name {tree_built 1}} {
  read_design $name $tree_built
  read_modes
}

# scan_en is a constant in both modes, and repair takes a constant net for
# one that never switches, so the case is lifted while it repairs: sign-off
# holds the scan_en tree to the slew limits too.
proc repair_electrical {args} {
  foreach {mode value} {func 0 shift 1} {
    set_mode $mode
    unset_case_analysis [get_ports $::scan_enable_port]
  }
  set_mode func
  repair_design {*}$args
  foreach {mode value} {func 0 shift 1} {
    set_mode $mode
    set_case_analysis $value [get_ports $::scan_enable_port]
  }
  set_mode func
}

proc save_stage {name} {
  write_db $::out_dir/$name.odb
  write_def $::out_dir/$name.def
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::macro_master} {
      lappend found $inst
    }
  }
  return $found
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set bad 0
  set placed [macros]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  foreach inst $placed {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      puts stderr "macro $name is not fixed"
      incr bad
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts stderr "macro $name lies outside the core"
      incr bad
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
      puts stderr "macro $name is off the placement grid"
      incr bad
    }
    foreach other $placed {
      if {$other eq $inst} {
        continue
      }
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        puts stderr "macro $name overlaps [$other getName]"
        incr bad
      }
    }
  }
  if {[llength $placed] != 12} {
    puts stderr "found [llength $placed] macros, expected 12"
    incr bad
  }
  if {$bad > 0} {
    fail "$bad macro faults"
  }
}

proc check_supplies {{grid 1}} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        if {$open < 10} {
          puts stderr "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    fail "$open supply pins are unconnected"
  }
  if {!$grid} {
    return
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::out_dir/reports/grid_$net.rpt} message]} {
      fail "power grid $net: $message"
    }
  }
}

# Every warning of check_setup fails the stage. Pins that match the given
# pattern are let through (open scan inputs before stitching).
proc check_constraints {report {excused {}}} {
  check_setup -verbose > $report
  set faults 0
  set section ""
  foreach line [split [read [open $report]] "\n"] {
    if {[regexp {^Warning: (.*)} $line -> section]} {
      continue
    }
    set item [string trim $line]
    if {$item eq "" || $section eq ""} {
      continue
    }
    if {$excused ne "" && [string match $excused $item]} {
      continue
    }

    # spare flops have their clock tied low
    if {[string match "*unclocked*" $section] && [string match spare_*/CLK $item]} {
      continue
    }
    if {$faults < 20} {
      puts stderr "$section $item"
    }
    incr faults
  }
  if {$faults > 0} {
    fail "$faults constraint faults, listed in $report"
  }
}

# slack in every scene, with the worst paths of the main one
proc report_scenes {stage} {
  set file [open $::out_dir/reports/${stage}_slack.rpt w]
  puts $file [format "%-9s %10s %12s %10s %12s" scene setup_ps setup_tns_ps hold_ps hold_tns_ps]
  foreach scene {ss ff shift_ss shift_ff} {
    puts $file [format "%-9s %10.1f %12.1f %10.1f %12.1f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  close $file
  puts [read [open $::out_dir/reports/${stage}_slack.rpt]]
  report_design_area > $::out_dir/reports/${stage}_area.rpt
  report_checks -path_delay max -scenes ss -group_path_count $::report_paths -endpoint_path_count 1 \
    -format end > $::out_dir/reports/${stage}_setup_endpoints.rpt
  report_checks -path_delay max -scenes ss -group_path_count $::report_paths -endpoint_path_count 1 \
    -fields {input_pin slew cap fanout} -digits 1 > $::out_dir/reports/${stage}_setup_paths.rpt
  foreach scene {ss ff} {
    report_checks -path_delay min -scenes $scene -group_path_count $::report_paths -endpoint_path_count 1 \
      -format end > $::out_dir/reports/${stage}_hold_${scene}_endpoints.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::out_dir/reports/${stage}_electrical.rpt
}

proc check_modes {stage} {
  foreach mode {func shift} {
    set_mode $mode
    check_constraints $::out_dir/reports/${stage}_check_setup_$mode.rpt
  }
  set_mode func
}
