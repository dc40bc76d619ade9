source [file join [file dirname [info script]] common.tcl]

load_stage 4_scan_swap
read_constraints
source $platform_dir/setRC.tcl

# scan inputs stay open until the chains are stitched after this stage
check_constraints $out_dir/reports/5_check_setup.rpt */SI

# The target density must stand clear of the cells' fill of the free area
# (rows less fixed cells and blockages), or the placer raises it to a uniform
# spread on its own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set free 0.0
set movable 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free [expr {$free + double([$box getDX]) * [$box getDY]}]
  foreach blockage [$block getBlockages] {
    set cut [$blockage getBBox]
    set dx [expr {min([$box xMax], [$cut xMax]) - max([$box xMin], [$cut xMin])}]
    set dy [expr {min([$box yMax], [$cut yMax]) - max([$box yMin], [$cut yMin])}]
    if {$dx > 0 && $dy > 0} {
      set free [expr {$free - double($dx) * $dy}]
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$inst isFixed]} {
    set free [expr {$free - $area}]
  } else {
    set movable [expr {$movable + $area}]
  }
}
set fill [expr {$movable / $free}]
puts [format "free area %.1f um2, movable cells %.1f um2, fill %.3f, target density %.2f" \
  [expr {$free / $dbu / $dbu}] [expr {$movable / $dbu / $dbu}] $fill $place_density]
if {$fill > $place_density - 0.03} {
  fail [format "target density %.2f is within 0.03 of the fill %.3f" $place_density $fill]
}

global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $place_pad -pad_right $place_pad

# cells are not on rows yet, so only their supply pins are checked here
check_macros
check_supplies 0
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage 5_global_place
