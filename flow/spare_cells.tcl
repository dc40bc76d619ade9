source [file join [file dirname [info script]] common.tcl]

load_stage 6_scan_stitch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# masters of a group
foreach {name count} [concat $spare_mix $spare_pin_extra] {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    fail "no master $name"
  }
  if {[string match *_SL $name]} {
    fail "spare cell $name is SLVT"
  }
}
set dont_use_list [split [string trim [read [open $dont_use_file]]] "\n"]
foreach {name count} [concat $spare_mix $spare_pin_extra] {
  if {$name in $dont_use_list} {
    fail "spare cell $name is off the approved list"
  }
}

# obstacles by row: fixed cells, macros with their halo, blockages
set obstacles {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set halo_x [expr {round($spare_macro_clearance * $dbu)}]
    set halo_y [expr {round($spare_macro_clearance * $dbu)}]
    lappend obstacles [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  } else {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set blockage_boxes {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockage_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set macro_boxes {}
foreach inst [macros] {
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc group_width {masters} {
  set width 0
  foreach master $masters {
    incr width [$master getWidth]
  }
  return $width
}

# the free span of a row nearest to a point, on the site grid
proc find_slot {x y width} {
  set reach [expr {round($::spare_search * $::dbu)}]
  set rows {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($centre - $y) <= $reach} {
      lappend rows [list [expr {abs($centre - $y)}] $row]
    }
  }
  foreach entry [lsort -integer -index 0 $rows] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set row_obstacles {}
    foreach obstacle $::obstacles {
      if {[overlaps $obstacle [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
        lappend row_obstacles $obstacle
      }
    }
    set first [expr {[$box xMin] + round(double($x - $width / 2 - [$box xMin]) / $site) * $site}]
    set steps [expr {$reach / $site}]
    for {set step 0} {$step <= $steps} {incr step} {
      foreach sign {1 -1} {
        set left [expr {$first + $sign * $step * $site}]
        if {$left < [$box xMin] || $left + $width > [$box xMax]} {
          continue
        }
        set span [list $left [$box yMin] [expr {$left + $width}] [$box yMax]]
        set free 1
        foreach obstacle $row_obstacles {
          if {[overlaps $obstacle $span]} {
            set free 0
            break
          }
        }
        if {$free} {
          return [list $row $left]
        }
      }
    }
  }
  return {}
}

# a group abutted in one row, inputs on its tie cell, outputs open
proc place_group {region x y extra} {
  set masters {}
  foreach {name count} [concat $::spare_mix $extra] {
    for {set k 0} {$k < $count} {incr k} {
      lappend masters [$::db findMaster $name]
    }
  }
  set width [group_width $masters]
  set slot [find_slot $x $y $width]
  if {$slot eq ""} {
    fail [format "no free row span of %.3f um within %.1f um of (%.2f, %.2f) for spare group %s" \
      [expr {double($width) / $::dbu}] $::spare_search [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] $region]
  }
  lassign $slot row left
  set box [$row getBBox]
  set tie_net [odb::dbNet_create $::block spare_${region}_tie]
  set index 0
  set group {}
  foreach master $masters {
    set kind [string tolower [lindex [split [$master getName] _] 0]]
    set inst [odb::dbInst_create $::block $master spare_${region}_${kind}_$index]
    incr index
    $inst setOrient [$row getOrient]
    $inst setLocation $left [$box yMin]
    $inst setPlacementStatus FIRM
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set iterm [$inst findITerm [$mterm getName]]
      if {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      } elseif {[string match TIE* [$master getName]]} {
        $iterm connect $tie_net
      }
    }
    lappend ::obstacles [list $left [$box yMin] [expr {$left + [$master getWidth]}] [$box yMax]]
    lappend ::spares [list [$inst getName] [$master getName] $region $left [$box yMin] [$row getOrient]]
    set left [expr {$left + [$master getWidth]}]
    lappend group $inst
  }

  # no repair may size, buffer or move them
  foreach inst $group {
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
}

proc centre {prefix} {
  set x 0
  set y 0
  set count 0
  foreach inst [$::block getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      set box [$inst getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    fail "no instance named $prefix*"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set spares {}
set group_size 0
foreach {name count} $spare_mix {
  incr group_size $count
}
set design_insts 0
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    incr design_insts
  }
}
set total_groups [expr {round($spare_share * $design_insts / $group_size)}]

# groups at the AXI4-Lite pins, one to each cluster of the handshake outputs
# and the reset, at the first free span east of the pins
set pins {}
foreach name $spare_pins {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no pin $name"
  }
  set box [$bterm getBBox]
  lappend pins [list [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set pins [lsort -integer -index 0 $pins]
set clusters {}
set cluster [list [lindex $pins 0]]
foreach pin [lrange $pins 1 end] {
  if {[lindex $pin 0] - [lindex $cluster 0 0] > round($spare_pin_cluster * $dbu)} {
    lappend clusters $cluster
    set cluster {}
  }
  lappend cluster $pin
}
lappend clusters $cluster
set index 0
foreach cluster $clusters {
  set x 0
  set y 0
  foreach pin $cluster {
    incr y [lindex $pin 0]
    incr x [lindex $pin 1]
  }
  set x [expr {max([$core xMin], min([$core xMax], $x / [llength $cluster]))}]
  place_group axi$index $x [expr {$y / [llength $cluster]}] $spare_pin_extra
  incr index
}

# groups beside each output unit and the allocator
set units {}
for {set port 0} {$port < 6} {incr port} {
  lappend units output$port "g_port\[$port\].u_output."
}
lappend units allocator "u_allocator."
foreach {region pattern} $units {
  place_group $region {*}[centre $pattern] {}
}

# the rest on a grid over the core, none over the macros, as near to square
# cells as the core allows
set grid_groups [expr {max(0, $total_groups - [llength $clusters] - [llength $units] / 2)}]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set best {}
for {set rows 1} {$rows <= 12} {incr rows} {
  set columns [expr {max(1, round(double($rows) * $core_width / $core_height))}]
  set points {}
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set x [expr {[$core xMin] + round(($i + 0.5) * $core_width / $columns)}]
      set y [expr {[$core yMin] + round(($j + 0.5) * $core_height / $rows)}]
      set clear [expr {round($spare_macro_clearance * $dbu)}]
      set point [list [expr {$x - $clear}] [expr {$y - $clear}] [expr {$x + $clear}] [expr {$y + $clear}]]
      set inside 0
      foreach box [concat $macro_boxes $blockage_boxes] {
        if {[overlaps $box $point]} {
          set inside 1
        }
      }
      if {!$inside} {
        lappend points [list $x $y]
      }
    }
  }
  if {$best eq "" || abs([llength $points] - $grid_groups) < abs([llength $best] - $grid_groups)} {
    set best $points
  }
}
set index 0
foreach point $best {
  place_group grid$index {*}$point {}
  incr index
}

global_connect
check_supplies 0

# the list that the later stages and the spare check hold the layout to
set out [open $out_dir/spare_cells.txt w]
puts $out "# name master region x_dbu y_dbu orient"
foreach spare $spares {
  puts $out [join $spare " "]
}
close $out
puts [format "spare cells: %d in %d groups (%d at the AXI4-Lite pins, %d at the units, %d on the grid), %.2f%% of %d design instances" \
  [llength $spares] [expr {[llength $clusters] + [llength $units] / 2 + [llength $best]}] [llength $clusters] \
  [expr {[llength $units] / 2}] [llength $best] [expr {100.0 * [llength $spares] / $design_insts}] $design_insts]

save_stage 6_spare_cells
