set design ft_node
set views $::env(READBACK_VIEWS)
set corner $::env(READBACK_CORNER)
set kind $::env(READBACK_KIND)
set result [open $::env(READBACK_OUT) w]

proc record {name args} {
  puts $::result [join [concat $name $args] \t]
  flush $::result
  puts "readback: $name [join $args { }]"
}

proc worst_path {args} {
  set worst {}
  foreach path [find_timing_paths {*}$args] {
    if {$worst eq {} || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# A port's worst path to or from a register. The combinational arcs from
# s_axi_aresetn to the handshake outputs (ECO M1) are left out, because the
# netlist times them from the registers' clock arrivals and a timing model
# from the clock port.
proc worst_register_path {args} {
  set worst {}
  foreach path [find_timing_paths {*}$args -group_path_count 100000 -endpoint_path_count 20 \
      -unique_paths_to_endpoint] {
    if {[get_ports -quiet [get_full_name [get_property $path startpoint]]] ne {}
        && [get_ports -quiet [get_full_name [get_property $path endpoint]]] ne {}} {
      continue
    }
    if {$worst eq {} || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc record_path {name path} {
  if {$path eq {}} {
    record $name none
  } else {
    record $name [format %.2f [get_property $path slack]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
  }
}

proc record_port {name {prefix port}} {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set through -from
  } else {
    set through -to
  }
  foreach {check side} {setup max hold min} {
    set path [worst_register_path -path_delay $side $through $port]
    record_path ${prefix}_$check/$name $path

    # the worst path into the same endpoint, for a port whose own path is
    # not the one that sign-off keeps
    if {$prefix eq "port" && $through eq "-from" && $path ne {}} {
      set endpoint [get_full_name [get_property $path endpoint]]
      set target [get_pins -quiet $endpoint]
      if {$target eq {}} {
        set target [get_ports $endpoint]
      }
      record_path end_$check/$name [worst_path -path_delay $side -to $target]
    }
  }
}

# the kit's libraries of one corner, then the views
foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}

if {$kind eq "netlist"} {
  set mode $::env(READBACK_MODE)
  record session netlist $corner $mode
  read_verilog $views/$design.v
  link_design $design
  read_spef $views/$design.spef
  read_sdc $views/${design}_${mode}_$corner.sdc

  # parasitics
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  puts $text
  set loaded 0
  set unloaded 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq {} || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {{} NULL} && ([get_pins -quiet -of_objects $net -filter "direction == input"] ne {}
        || [get_ports -quiet -of_objects $net -filter "direction == output"] ne {})} {
      incr loaded
    } else {
      incr unloaded
    }
  }
  record unannotated_drivers $loaded
  record unloaded_drivers $unloaded

  # constraints as read
  sta::redirect_string_begin
  check_setup -verbose
  set text [sta::redirect_string_end]
  puts $text

  # spare flops have their clock tied low, and their heading goes with them
  set lines {}
  foreach line [split [string trim $text] \n] {
    if {$line ne {} && ![string match "*spare_*/CLK" $line] && ![string match "*unclocked register/latch pins*" $line]} {
      lappend lines $line
    }
  }
  record check_setup_lines [llength $lines]

  # worst slack
  record setup_wns [format %.2f [sta::worst_slack -max]]
  record hold_wns [format %.2f [sta::worst_slack -min]]
  record_path setup_path [worst_path -path_delay max]
  record_path hold_path [worst_path -path_delay min]

  # the worst path between two pins of cells, ports left out: each
  # endpoint's worst path, as sign-off keeps it, the first that neither
  # starts nor ends at a port
  foreach {check side} {setup max hold min} {
    set internal {}
    foreach path [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 100000 \
        -endpoint_path_count 1] {
      if {[string first / [get_full_name [get_property $path startpoint]]] >= 0
          && [string first / [get_full_name [get_property $path endpoint]]] >= 0} {
        set internal $path
        break
      }
    }
    record_path internal_$check $internal
  }
  record endpoints [sta::endpoint_count]

  # clock arrival at the registers, early and late
  foreach clock [get_clocks *] {
    set count 0
    set early_sum 0
    set late_sum 0
    set early_min {}
    set late_max {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeregfile_128x64"} {
        continue
      }
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      incr count
      set early_sum [expr {$early_sum + $early}]
      set late_sum [expr {$late_sum + $late}]
      if {$early_min eq {} || $early < $early_min} {
        set early_min $early
      }
      if {$late_max eq {} || $late > $late_max} {
        set late_max $late
      }
    }
    if {$count > 0} {
      record clock [get_name $clock] $count [format %.2f [expr {$early_sum / $count}]] \
        [format %.2f [expr {$late_sum / $count}]] [format %.2f $early_min] [format %.2f $late_max]
    }
  }

  # reference registers of the port delays
  set handle [open $views/${design}_${mode}_$corner.sdc]
  set sdc [read $handle]
  close $handle
  set references {}
  foreach {match clock pin_name} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $sdc] {
    dict set references $clock $pin_name
  }
  dict for {clock pin_name} $references {
    set pin [get_pins $pin_name]
    record reference $clock $pin_name [format %.2f [get_property $pin arrival_min_rise]] \
      [format %.2f [get_property $pin arrival_max_rise]]
  }

  # the ports are compared in the functional mode only
  if {$mode eq "func"} {
    foreach name $::env(READBACK_PORTS) {
      record_port $name
    }

    # The same port paths without reconvergence credit. A port delay counts
    # from a reference register, so the timer credits the clock path that this
    # register shares with the capturing or launching register. A timing model
    # of the whole block shares no clock path with its partner at the top, so
    # its figure may lie anywhere between these and the credited ones.
    sta::set_crpr_enabled 0
    foreach name $::env(READBACK_PORTS) {
      record_port $name plain
    }
    sta::set_crpr_enabled 1
  }
} else {
  # the block as one Liberty cell in a top of its own, as integration times it
  record session model $corner
  read_liberty $views/${design}_$corner.lib
  read_verilog $::env(READBACK_WRAPPER)
  link_design ${design}_top
  set handle [open $::env(READBACK_PORT_TABLE)]
  set header [split [gets $handle] \t]
  set rows {}
  while {[gets $handle line] >= 0} {
    set row {}
    foreach key $header value [split $line \t] {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $handle

  # early and late clock arrival of each reference register, from the
  # session of the whole netlist at this corner
  set references {}
  set handle [open $::env(READBACK_REFERENCES)]
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "reference"} {
      dict set references [lindex $fields 1] [lrange $fields 3 4]
    }
  }
  close $handle

  set first [lindex $rows 0]
  create_clock -name clk -period [dict get $first period] [get_ports clk]
  set_propagated_clock [get_clocks clk]
  set_clock_uncertainty -setup [dict get $first setup_uncertainty] [get_clocks clk]
  set_clock_uncertainty -hold [dict get $first hold_uncertainty] [get_clocks clk]
  set_driving_cell -lib_cell [dict get $first driver] -pin Y [get_ports clk]

  # the model's arcs are nominal, so the block takes the design's cell derates
  # as one instance, as it would at the top
  set_timing_derate -early [dict get $first derate_early] -cell_delay
  set_timing_derate -late [dict get $first derate_late] -cell_delay

  # The port delays count from the clock of a reference register, so the
  # partner's register is taken to be clocked that late after the clock pin.
  # As in the netlist session, a setup check takes the reference register's
  # late arrival and a hold check its early arrival, for inputs and outputs.
  foreach row $rows {
    set port [get_ports [dict get $row port]]
    lassign [dict get $references [dict get $row clock]] early late
    if {[dict get $row direction] eq "input"} {
      set_driving_cell -lib_cell [dict get $row driver] -pin Y $port
      set_input_delay -clock clk -max [expr {[dict get $row max] + $late}] $port
      set_input_delay -clock clk -min [expr {[dict get $row min] + $early}] $port
    } else {
      set_load [dict get $row load] $port
      set_output_delay -clock clk -max [expr {[dict get $row max] - $late}] $port
      set_output_delay -clock clk -min [expr {[dict get $row min] - $early}] $port
    }

    # The model relates the AXI4-Lite pins to clk. Their own clock has twice
    # the period, so they get two cycles of clk for setup.
    set cycles [dict get $row cycles]
    if {$cycles > 1} {
      set_multicycle_path -setup $cycles -through $port
      set_multicycle_path -hold [expr {$cycles - 1}] -through $port
    }
  }

  foreach row $rows {
    record_port [dict get $row port]
  }
}
record complete
close $result
