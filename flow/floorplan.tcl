source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $netlist
link_design $design
read_constraints

# size from the netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]

# the die is twice as wide as tall, so core height h solves (2h + 2m) h = area
set site_width 0.054
set row_height 0.27
set margin $core_margin
set core_height [expr {(-2.0 * $margin + sqrt(4.0 * $margin * $margin + 8.0 * $core_area)) / 4.0}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width [expr {ceil((2.0 * $core_height + 2.0 * $margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]
puts [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer

# macro row
set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_bottom $margin
set core_top [expr {$margin + $core_height}]
set master [[ord::get_db] findMaster $macro_master]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set slot_width [expr {ceil($macro_width / $site_width) * $site_width}]
set pair_width [expr {2.0 * $slot_width + $macro_channel}]
set gap_total [expr {$core_width - 6.0 * $pair_width}]
set gap_west [expr {floor($gap_total / 2.0 / $site_width) * $site_width}]
set gap_east [expr {$gap_total - $gap_west}]
if {$gap_west - 2.0 * $macro_halo_x < $min_tapped_row} {
  fail [format "gaps in the macro row are %.2f um, too narrow for tapped rows" $gap_west]
}
set row_bottom [expr {$core_bottom + round(($macro_row_bottom - $core_bottom) / $row_height) * $row_height}]
set row_top [expr {$row_bottom + $macro_height}]

# pairs abut back to back in threes of two: child0 child1, parent0 parent1, child2 child3
set pair_left {}
foreach slot {0 1 2 3 4 5} {
  set x [expr {$core_left + $slot * $pair_width}]
  if {$slot >= 2} {
    set x [expr {$x + $gap_west}]
  }
  if {$slot >= 4} {
    set x [expr {$x + $gap_east}]
  }
  lappend pair_left $x
}

proc m4_track_offset {inst} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  set tracks [$grid getGridY]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set box [[$inst findITerm [lindex $::sram_clock_pins 0]] getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {($centre - [lindex $tracks 0]) % $pitch}]
}

# the low macro is mirrored so that both face the channel, and parent
# macros are flipped so that their read data pins face north to parent staging
set port_names {child0 child1 child2 child3 parent0 parent1}
set placed 0
foreach inst [macros] {
  set name [$inst getName]
  if {![regexp {g_port\\?\[([0-5])\\?\].*u_sram_(low|high)} $name -> port half]} {
    fail "macro $name does not belong to an input unit"
  }
  set port_name [lindex $port_names $port]
  set slot [lsearch $macro_pair_order $port_name]
  set x [lindex $pair_left $slot]
  if {$half eq "high"} {
    set x [expr {$x + $slot_width + $macro_channel}]
  }
  if {[string match parent* $port_name]} {
    set orientation [expr {$half eq "low" ? "R180" : "MX"}]
  } else {
    set orientation [expr {$half eq "low" ? "MY" : "R0"}]
  }
  place_macro -macro_name $name -location [list $x $row_bottom] -orientation $orientation -exact

  # The pins are M4 bars of one track's width, so the router reaches them
  # only on a track. Mirrored top to bottom they fall half a pitch off, and
  # the macro moves by whole rows until they are on it.
  set offset [m4_track_offset $inst]
  set shift 0
  for {set rows 1} {$offset != 0 && $rows <= $macro_track_search} {incr rows} {
    foreach step [list $rows [expr {-$rows}]] {
      set y [expr {$row_bottom + $step * $row_height}]
      $inst setPlacementStatus PLACED
      place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
      set offset [m4_track_offset $inst]
      if {$offset == 0} {
        set shift $step
        break
      }
    }
  }
  if {$offset != 0} {
    fail "macro $name has its pins off the M4 tracks"
  }
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 12} {
  fail "placed $placed macros, expected 12"
}
check_macros
set row_bottom 1e9
set row_top 0
foreach inst [macros] {
  set box [$inst getBBox]
  set row_bottom [expr {min($row_bottom, double([$box yMin]) / $dbu)}]
  set row_top [expr {max($row_top, double([$box yMax]) / $dbu)}]
}

# row keep-outs and channel blockages
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
foreach slot {0 1 2 3 4 5} {
  set x [lindex $pair_left $slot]
  set x1 [expr {round(($x + $slot_width) * $dbu)}]
  set x2 [expr {round(($x + $slot_width + $macro_channel) * $dbu)}]
  set blockage [odb::dbBlockage_create $block $x1 [expr {round($row_bottom * $dbu)}] $x2 [expr {round($row_top * $dbu)}]]
  $blockage setSoft
}

# pins
source [file join [file dirname [info script]] pin_order.tcl]
set pin_count 0
set pin_depth 0.04
foreach group $pin_groups {
  lassign $group edge from to pins
  if {$edge eq "west"} {
    set layer $pin_hor_layer
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [$grid getGridY]
  } else {
    set layer $pin_ver_layer
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [$grid getGridX]
  }
  set track_pitch [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
  set track_first [expr {double([lindex $tracks 0]) / $dbu}]
  set count [llength $pins]
  set step [expr {max(1, int(floor(($to - $from) / $count / $track_pitch)))}]
  set span [expr {($count - 1) * $step * $track_pitch}]
  set start [expr {($from + $to - $span) / 2.0}]
  set start [expr {$track_first + round(($start - $track_first) / $track_pitch) * $track_pitch}]
  set position $start
  foreach pin $pins {
    if {[$block findBTerm $pin] eq "NULL"} {
      fail "pin order names $pin, which the netlist lacks"
    }
    switch $edge {
      south { set location [list [format %.3f $position] $pin_depth] }
      north { set location [list [format %.3f $position] [format %.3f [expr {$die_height - $pin_depth}]]] }
      west  { set location [list $pin_depth [format %.3f $position]] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step * $track_pitch}]
    incr pin_count
  }
}
set ports [llength [$block getBTerms]]
if {$pin_count != $ports} {
  fail "pin order places $pin_count of $ports ports"
}

save_stage 1_floorplan
