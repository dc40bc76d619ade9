source [file join [file dirname [info script]] .. flow common.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [setting CLOCK_REPORT_CORNER ss]
set database [setting CLOCK_REPORT_DB $out_dir/${design}_final.odb]
set parasitics [setting CLOCK_REPORT_SPEF placement]
set report [setting CLOCK_REPORT_OUT $out_dir/reports/clock_${corner}.rpt]
set sink_file [setting CLOCK_REPORT_SINKS ""]

# one corner a session, so that no latency of the other corner leaks in
switch -- $corner {
  ss {set libs $slow_libs}
  ff {set libs $fast_libs}
  default {fail "unknown corner $corner, expected ss or ff"}
}
if {![file exists $database]} {
  fail "no database at $database"
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
foreach lib $libs {
  read_liberty $lib
}
read_db $database
source $platform_dir/setRC.tcl
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {[file exists $parasitics]} {
  read_spef $parasitics
} else {
  fail "no parasitics at $parasitics"
}
set ::clock_tree_built 1
read_constraints "" $sdc_file

# Arrivals are nominal, so that the figures describe the tree and not the
# margins that the constraints add for variation.
unset_timing_derate

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    fail "no clock arrival at [get_full_name $pin] ($value)"
  }
  return $value
}

# clock pins of the flip-flops, by instance; clock gates are tree nodes, not sinks
set flop_clock [dict create]
set flop_pin [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [get_cells -of_objects $pin]
  set cell [get_property [get_lib_cells -of_objects $inst] name]
  if {[string match ICG* $cell] || $cell eq $macro_master} {
    continue
  }
  dict set flop_clock [get_full_name $inst] $pin
  dict set flop_pin [get_full_name $pin] 1
}

set groups {}
proc add_group {name pins} {
  dict set ::groups $name $pins
}

proc flops_of {insts} {
  set pins {}
  foreach inst $insts {
    set name [get_full_name $inst]
    if {[dict exists $::flop_clock $name]} {
      lappend pins [dict get $::flop_clock $name]
    }
  }
  return [lsort -unique $pins]
}

# port registers: captured from the link inputs or launching the link outputs
foreach port {child0 child1 child2 child3 parent0 parent1} {
  set inputs [get_ports -quiet -filter "direction == input" ${port}_*]
  set outputs [get_ports -quiet -filter "direction == output" ${port}_*]
  if {[llength $inputs] == 0 || [llength $outputs] == 0} {
    fail "port $port has [llength $inputs] inputs and [llength $outputs] outputs"
  }
  set capture [get_fanout -from $inputs -endpoints_only -only_cells]
  set launch [get_fanin -to $outputs -startpoints_only -only_cells]
  add_group $port [flops_of [concat $capture $launch]]
}

set sram_pins {}
foreach inst [get_cells -quiet -filter "ref_name == $macro_master" *] {
  foreach pin $sram_clock_pins {
    lappend sram_pins [get_pins [get_full_name $inst]/$pin]
  }
}
add_group sram $sram_pins

set axi_pins {}
foreach pin [all_registers -clock axi_clk -edge_triggered -clock_pins] {
  if {[dict exists $flop_pin [get_full_name $pin]]} {
    lappend axi_pins $pin
  }
}
add_group axi $axi_pins
add_group registers [dict values $flop_clock]
add_group all [concat [dict values $flop_clock] $sram_pins]

# a sink on the clock port's own net has no tree above it
set block [ord::get_db_block]
set bare 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    incr bare
  }
}
if {$bare > 0} {
  fail "$bare clock pins hang on the clock port's net, so the database has no clock tree"
}

set out [open $report w]
puts $out "# clock insertion delay and skew by group, corner $corner, nominal (no derate), ps"
puts $out "# database $database, parasitics $parasitics"
puts $out [format "%-10s %-6s %6s %8s %8s %8s %8s" group corner sinks min mean max skew]
dict for {name pins} $groups {
  if {[llength $pins] == 0} {
    close $out
    fail "group $name has no sinks"
  }
  set values {}
  foreach pin $pins {
    lappend values [arrival $pin]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  puts $out [format "%-10s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $name $corner [llength $pins] $low $mean $high [expr {$high - $low}]]
}
close $out
puts [read [open $report]]

# every sink with its groups, place and arrival, for plots and diagnosis
if {$sink_file ne ""} {
  set member [dict create]
  dict for {name pins} $groups {
    foreach pin $pins {
      dict lappend member [get_full_name $pin] $name
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set out [open $sink_file w]
  puts $out "pin,groups,x_um,y_um,arrival_ps,driver"
  dict for {name names} $member {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      fail "no pin $name in the database"
    }
    set box [[$iterm getInst] getBBox]
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [[$other getInst] getName]
      }
    }
    puts $out [format "%s,%s,%.2f,%.2f,%.2f,%s" $name [join $names +] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
      [arrival $pin] $driver]
  }
  close $out
}
