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
# the outline is fixed in the settings, so the netlist no longer sizes it
set site_width 0.054
set row_height 0.27
set margin $core_margin
set core_width [expr {$die_width - 2.0 * $margin}]
set core_height [expr {$die_height - 2.0 * $margin}]
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 ||
    abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
  fail "core $core_width x $core_height um is off the site grid"
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {100.0 * $utilization}]]
if {$utilization > $max_start_utilization} {
  fail [format "the netlist fills %.1f%% of the core, more than %.0f%%" \
    [expr {100.0 * $utilization}] [expr {100.0 * $max_start_utilization}]]
}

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

# M4 offset of the pins from their tracks, and the inset of the nearest M5
# track from the macro edge that the pins sit on
proc pin_tracks {inst} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set rows [[$block findTrackGrid [$tech findLayer M4]] getGridY]
  set row_pitch [expr {[lindex $rows 1] - [lindex $rows 0]}]
  set columns [[$block findTrackGrid [$tech findLayer M5]] getGridX]
  set column_pitch [expr {[lindex $columns 1] - [lindex $columns 0]}]
  set box [[$inst findITerm [lindex $::sram_clock_pins 0]] getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  set row_offset [expr {($centre - [lindex $rows 0]) % $row_pitch}]
  if {[$box xMin] == [[$inst getBBox] xMin]} {
    set inset [expr {($column_pitch - ([$box xMin] - [lindex $columns 0]) % $column_pitch) % $column_pitch}]
  } else {
    set inset [expr {([$box xMax] - [lindex $columns 0]) % $column_pitch}]
  }
  return [list $row_offset $inset]
}

# The low macro is mirrored so that both face the channel, and parent
# macros in a mid-die row are flipped so that their read data pins face
# north to parent staging. The pins are M4 squares of one track's width at the macro edge:
# the router reaches them on an M4 track, with an M5 track 14 to 20 nm
# inside the edge (at other insets it left spacing faults at four macros).
# Each macro moves by whole rows and, into its channel, by sites until both
# hold.
set port_names {child0 child1 child2 child3 parent0 parent1}
set placed 0
lassign [lmap inset $macro_pin_inset {expr {round($inset * $dbu)}}] inset_least inset_most
foreach inst [macros] {
  set name [$inst getName]
  if {![regexp {g_port\\?\[([0-5])\\?\].*u_sram_(low|high)} $name -> port half]} {
    fail "macro $name does not belong to an input unit"
  }
  set port_name [lindex $port_names $port]
  set slot [lsearch $macro_pair_order $port_name]
  set x [lindex $pair_left $slot]
  set inward $site_width
  if {$half eq "high"} {
    set x [expr {$x + $slot_width + $macro_channel}]
    set inward [expr {-$site_width}]
  }
  if {$parent_macro_flip && [string match parent* $port_name]} {
    set orientation [expr {$half eq "low" ? "R180" : "MX"}]
  } else {
    set orientation [expr {$half eq "low" ? "MY" : "R0"}]
  }
  set row_steps {0}
  for {set n 1} {$n <= $macro_track_search} {incr n} {
    lappend row_steps $n [expr {-$n}]
  }
  set found 0
  foreach rows $row_steps {
    set y [expr {$row_bottom + $rows * $row_height}]
    if {$y < $core_bottom - 1e-6 || $y + $macro_height > $core_top + 1e-6} {
      continue
    }
    for {set sites 0} {$sites < 8 && !$found} {incr sites} {
      set location [list [expr {$x + $sites * $inward}] $y]
      $inst setPlacementStatus PLACED
      place_macro -macro_name $name -location $location -orientation $orientation -exact
      lassign [pin_tracks $inst] row_offset inset
      set found [expr {$row_offset == 0 && $inset >= $inset_least && $inset <= $inset_most}]
    }
    if {$found} {
      break
    }
  }
  if {!$found} {
    fail "macro $name finds no place with its pins on the M4 and M5 tracks"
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

# row keep-outs and channel blockages between the macros of each pair
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# rows between a row on the north edge and the core edge would hold cells
# cut off from the logic, so they are removed, in the gaps as well
if {$macro_row_edge eq "north"} {
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] >= round($row_top * $dbu)} {
      odb::dbRow_destroy $row
    }
  }
}
set pair_box [dict create]
foreach inst [macros] {
  regexp {g_port\\?\[([0-5])\\?\].*u_sram_(low|high)} [$inst getName] -> port half
  dict set pair_box $port $half [$inst getBBox]
}
dict for {port halves} $pair_box {
  set low [dict get $halves low]
  set high [dict get $halves high]
  set blockage [odb::dbBlockage_create $block [$low xMax] [$low yMin] [$high xMin] [$high yMax]]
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
