# bit i of the inbound and outbound flit sit on neighbouring tracks, so a
# tile with the same order lines up wire for wire. bits 63:0 lie in the west
# half of the span over the low macro, bits 127:64 in the east half, and the
# link control pins between them.
proc link_order {port} {
  set order {}
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend order ${port}_in_flit\[$bit\] ${port}_out_flit\[$bit\]
  }
  foreach name {in_valid in_vc in_err in_credit[0] in_credit[1] in_up out_up out_credit[0] out_credit[1] out_err out_vc out_valid} {
    lappend order ${port}_$name
  }
  for {set bit 64} {$bit < 128} {incr bit} {
    lappend order ${port}_in_flit\[$bit\] ${port}_out_flit\[$bit\]
  }
  return $order
}

proc scan_order {first last} {
  set order {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend order scan_in\[$chain\] scan_out\[$chain\]
  }
  return $order
}

proc axi_order {} {
  set order {s_axi_aresetn}
  foreach {name width} {
    awvalid 1 awready 1 awaddr 12 wvalid 1 wready 1 wdata 32 wstrb 4
    bvalid 1 bready 1 bresp 2 arvalid 1 arready 1 araddr 12
    rvalid 1 rready 1 rdata 32 rresp 2
  } {
    if {$width == 1} {
      lappend order s_axi_$name
    } else {
      for {set bit 0} {$bit < $width} {incr bit} {
        lappend order s_axi_${name}\[$bit\]
      }
    }
  }
  return $order
}

# child ports west to east on the south edge, parent ports on the north
# edge, in the spans of the settings or else in quarters and halves of it
set quarter [expr {$die_width / 4.0}]
if {[llength $child_pin_spans] == 0} {
  foreach index {0 1 2 3} {
    lappend child_pin_spans [list [expr {$index * $quarter}] [expr {($index + 1) * $quarter}]]
  }
}
if {[llength $parent_pin_spans] == 0} {
  set parent_pin_spans [list [list 0 [expr {$die_width / 2.0}]] [list [expr {$die_width / 2.0}] $die_width]]
}
set pin_groups {}
foreach port {child0 child1 child2 child3} span $child_pin_spans {
  lappend pin_groups [list south {*}$span [link_order $port]]
}
foreach port {parent0 parent1} span $parent_pin_spans {
  lappend pin_groups [list north {*}$span [link_order $port]]
}

# west edge, kept clear of the macro row, south to north
set below_row [list $core_bottom [expr {$row_bottom - 1.0}]]
set above_row [list [expr {$row_top + 1.0}] $core_top]
set west_below [concat [scan_order 0 11] rst_n clk scan_en axi_phase [axi_order] [scan_order 12 19]]
if {[lindex $above_row 1] - [lindex $above_row 0] < 10.0} {
  lappend pin_groups [list west {*}$below_row [concat $west_below [scan_order 20 31]]]
} else {
  lappend pin_groups [list west {*}$below_row $west_below]
  lappend pin_groups [list west {*}$above_row [scan_order 20 31]]
}
