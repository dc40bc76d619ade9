proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

source [setting POWER_SETTINGS [file join [file dirname [info script]] .. flow settings.tcl]]

proc fail {message} {
  puts stderr "power groups failed: $message"
  exit 1
}

proc plain {name} {
  string map {\\ {}} $name
}

# inputs of the power sign-off
set signoff_dir build/signoff/$design
set database [setting POWER_DB $signoff_dir/layout/final.odb]
set parasitics [setting POWER_SPEF $signoff_dir/parasitics/TT.spef]
set port_constraints [setting POWER_PORTS_SDC $signoff_dir/power/ports.sdc]
set activity [setting POWER_ACTIVITY $signoff_dir/activity/activity.tcl]
set macro_lib [setting POWER_MACRO_LIB $signoff_dir/power/macro0.lib]
set activity_scope [setting POWER_SCOPE ft_node_tb/dut]
set clock_port [setting POWER_CLOCK_PORT clk]
set report_dir [setting POWER_OUT build/power]
foreach file [list $database $parasitics $port_constraints $activity $macro_lib] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}
file mkdir $report_dir
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# typical corner, 0.7 V 25 C
set typical_libs {}
foreach lib $slow_libs {
  if {[file tail $lib] ne "$macro_master.lib"} {
    lappend typical_libs [string map {_SS_ _TT_} $lib]
  }
}
lappend typical_libs $macro_lib
suppress_message STA 1212
foreach lib $typical_libs {
  read_liberty $lib
}
set out [open $report_dir/libraries.txt w]
puts $out [join $typical_libs "\n"]
close $out

read_db $database
read_spef $parasitics

# Only the loads and drivers of the functional mode are read, without its
# clocks: with a clock defined, the timer takes the SRAM read data for clock
# pins through the macro's read arc and gives them the clock's activity.
set_cmd_units -time ns -capacitance pF
read_sdc $port_constraints

# Activity from a simulation dump, or from the sign-off's annotation, which
# keeps its values in the ::so namespace.
switch -- [file extension $activity] {
  .saif {
    read_saif -scope $activity_scope $activity
  }
  .vcd {
    read_vcd -scope $activity_scope $activity
  }
  default {
    namespace eval ::so {}
    source $activity
  }
}
tee -quiet -file $report_dir/annotation.txt {report_activity_annotation}
set channel [open $report_dir/annotation.txt]
set annotation [read $channel]
close $channel
if {![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  fail "activity annotation report not understood"
}
set annotated 0
foreach {-> count} [regexp -all -inline {(?n)^(?:input|user|saif|vcd)\s+(\d+)} $annotation] {
  incr annotated $count
}
if {$annotated == 0 || $unannotated > 0.05 * ($annotated + $unannotated)} {
  fail "$unannotated pins without activity, $annotated with"
}

# masters by kind
set block [ord::get_db_block]
set master_kind [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $master_kind $name]} {
    continue
  }
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    dict set master_kind $name physical
    continue
  }
  set lib_cell [get_lib_cells -quiet */$name]
  if {[llength $lib_cell] == 0} {
    fail "no Liberty view of $name"
  }
  if {$name eq $macro_master} {
    dict set master_kind $name macro
  } elseif {[string match ICG* $name]} {
    dict set master_kind $name clock_gate
  } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
    dict set master_kind $name buffer
  } else {
    dict set master_kind $name cell
  }
}

# clock network from the clock port through buffers, inverters and clock
# gates, with the gate that each sink is behind
set port [$block findBTerm $clock_port]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "no clock port $clock_port"
}
set role [dict create]
set gate_of [dict create]
set clock_pins [dict create]
set queue [list [list [$port getNet] -]]
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net gate
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [plain [$inst getName]]
    set kind [dict get $master_kind [[$inst getMaster] getName]]
    dict lappend clock_pins $name [[$iterm getMTerm] getName]
    if {[dict exists $role $name] && $kind ne "macro"} {
      fail "clock reaches $name twice"
    }
    dict set gate_of $name $gate
    switch -- $kind {
      clock_gate {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
          fail "clock reaches $name on pin [[$iterm getMTerm] getName]"
        }
        dict set role $name clock_gate
        set next_gate $name
      }
      buffer {
        dict set role $name clock_buffer
        set next_gate $gate
      }
      default {
        dict set role $name sink
        continue
      }
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] $next_gate]
      }
    }
  }
}

# registers other than clock gates and macros
set registers [dict create]
foreach cell [all_registers -cells] {
  set name [plain [get_full_name $cell]]
  set kind [dict get $master_kind [get_property $cell ref_name]]

  # spare flops have their clock tied low and count as logic
  if {$kind eq "cell" && ![string match spare_* $name]} {
    dict set registers $name $cell
  }
}

# classes of every instance
set out [open $report_dir/instances.tsv w]
puts $out "instance\tmaster\tkind\tgate\tclock_pins"
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set master [[$inst getMaster] getName]
  set kind [dict get $master_kind $master]
  if {$kind eq "physical"} {
    continue
  }
  set gate -
  set pins -
  if {[dict exists $role $name]} {
    set gate [dict get $gate_of $name]
    set pins [join [dict get $clock_pins $name] ,]
    if {[dict get $role $name] ne "sink"} {
      set kind [dict get $role $name]
    } elseif {[dict exists $registers $name]} {
      set kind register
    } elseif {$kind ne "macro"} {
      fail "clock reaches $name ($master), which is no register"
    }
  } elseif {[dict exists $registers $name]} {
    fail "register $name is not reached by $clock_port"
  } elseif {$kind eq "clock_gate"} {
    fail "clock gate $name is not reached by $clock_port"
  } elseif {$kind eq "macro"} {
    fail "macro $name is not reached by $clock_port"
  } else {
    set kind logic
  }
  puts $out [join [list $name $master $kind $gate $pins] \t]
}
close $out

# activity of the clock gates, the registers and the SRAM controls, and the
# pins to hold still below
set out [open $report_dir/pins.tsv w]
puts $out "instance\tpin\tdensity\tduty"
set sequential [concat [dict values $registers] \
  [get_cells -filter "ref_name =~ ICG*" *] \
  [get_cells -filter "ref_name == $macro_master" *]]
set held {}
foreach cell $sequential {
  set name [plain [get_full_name $cell]]
  set keep [dict get $clock_pins $name]
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] in {power ground}} {
      continue
    }
    lassign [get_property $pin activity] density duty
    puts $out [join [list $name [get_property $pin lib_pin_name] $density $duty] \t]
    if {[get_property $pin lib_pin_name] ni $keep} {
      lappend held $pin $duty
    }
  }
}
close $out

# power of every instance with the workload's activity
report_power > $report_dir/power_design.rpt
report_power -instances [get_cells *] -digits 9 > $report_dir/power_instances.rpt

# The clock pin's own internal power is what remains of a register, clock
# gate or macro when every other pin of it is held still at its duty. The
# duty stays, so that state-dependent tables and leakage keep their weights.
# Activities are read before any is set, because a read after a change
# propagates the whole design again.
foreach {pin duty} $held {
  set_power_activity -pins $pin -density 0 -duty $duty
}
puts "held still: [expr {[llength $held] / 2}] pins of [llength $sequential] registers, clock gates and macros"
report_power -instances $sequential -digits 9 > $report_dir/power_clock_pins.rpt
