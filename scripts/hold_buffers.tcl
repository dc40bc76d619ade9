source [file join [file dirname [info script]] .. flow common.tcl]

set database $out_dir/${design}_final.odb
if {[info exists ::env(HOLD_REPORT_DB)] && $::env(HOLD_REPORT_DB) ne ""} {
  set database $::env(HOLD_REPORT_DB)
}
set report $out_dir/reports/hold_buffers.rpt
if {[info exists ::env(HOLD_REPORT_OUT)] && $::env(HOLD_REPORT_OUT) ne ""} {
  set report $::env(HOLD_REPORT_OUT)
}
if {![file exists $database]} {
  fail "no database at $database"
}
read_libraries
read_db $database

# Hold repair names each buffer it inserts hold<number>, and the approved
# list has no delay cell (the HB cells are below x1), so the name alone marks
# a hold buffer. Buffers of other steps (input, output, rebuffer, clock tree)
# are not counted.
set block [ord::get_db_block]
set hold_insts {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend hold_insts $inst
  }
}

# The flow repairs hold on every layout, so a database without any hold
# buffer has either not been repaired or its buffers carry another name.
if {[llength $hold_insts] == 0} {
  fail "no hold buffer in $database"
}

proc pin_of {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      return [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  fail "hold buffer [$inst getName] has no $direction pin"
}

# A buffer is classed by the endpoints behind it and the startpoints ahead of
# it, in this order: scan (a scan input pin, or the scan_in or scan_en port),
# SRAM (a macro pin), link inputs, AXI4-Lite inputs, other.
set classes {scan sram link axi other}
foreach class $classes {
  dict set count $class 0
  dict set cells $class {}
}
set reasons [dict create]
foreach inst $hold_insts {
  set ends [get_fanout -from [pin_of $inst out] -endpoints_only -trace_arcs all]
  set starts [get_fanin -to [pin_of $inst in] -startpoints_only -trace_arcs all]
  if {[llength $ends] == 0 || [llength $starts] == 0} {
    fail "hold buffer [$inst getName] has [llength $starts] startpoints and [llength $ends] endpoints"
  }
  set end_kinds {}
  foreach pin $ends {
    if {[get_property $pin is_port]} {
      lappend end_kinds port
      continue
    }
    set owner [get_cells -of_objects $pin]
    if {[get_property $owner ref_name] eq $macro_master} {
      lappend end_kinds sram
    } elseif {[get_property $pin lib_pin_name] eq "SI"} {
      lappend end_kinds scan
    } else {
      lappend end_kinds register
    }
  }
  set start_kinds {}
  foreach pin $starts {
    if {![get_property $pin is_port]} {
      lappend start_kinds register
      continue
    }
    set name [get_full_name $pin]
    if {[string match ${scan_in_port}* $name] || $name eq $scan_enable_port} {
      lappend start_kinds scan
    } elseif {[regexp {^(child[0-3]|parent[01])_} $name]} {
      lappend start_kinds link
    } elseif {[string match s_axi_* $name]} {
      lappend start_kinds axi
    } else {
      lappend start_kinds other_port
    }
  }
  if {"scan" in $end_kinds || "scan" in $start_kinds} {
    set class scan
  } elseif {"sram" in $end_kinds} {
    set class sram
  } elseif {"link" in $start_kinds} {
    set class link
  } elseif {"axi" in $start_kinds} {
    set class axi
  } else {
    set class other
    set key "[join [lsort -unique $start_kinds] +] to [join [lsort -unique $end_kinds] +]"
    dict incr reasons $key
  }
  dict incr count $class
  dict lappend cells $class [[$inst getMaster] getName]
}

set instances 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    incr instances
  }
}

set out [open $report w]
puts $out "# hold buffers (instances named hold<number>) by class, $database"
puts $out [format "%-8s %7s  %s" class buffers cells]
foreach class $classes {
  set by_cell {}
  foreach cell [lsort -unique [dict get $cells $class]] {
    lappend by_cell "$cell [llength [lsearch -all -exact [dict get $cells $class] $cell]]"
  }
  puts $out [format "%-8s %7d  %s" $class [dict get $count $class] [join $by_cell ", "]]
}
puts $out [format "%-8s %7d  of %d instances (%.1f%%), taps and fillers aside" total [llength $hold_insts] \
  $instances [expr {100.0 * [llength $hold_insts] / $instances}]]
dict for {key number} $reasons {
  puts $out "other: $number from $key"
}
close $out
puts [read [open $report]]
