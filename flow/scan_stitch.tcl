source [file join [file dirname [info script]] common.tcl]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# flops reached from a net through buffers and inverters only
proc flops_behind {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[regexp {^SDFH} $cell] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      }
    }
  }
  return $found
}

# Units to order: every flop, a reset synchroniser counting as one. The first
# stage of a synchroniser must be followed by its own second stage, so that
# its output reaches no other flop and no chain ends on it. Each unit is
# {x y members}, at the first member's centre.
proc scan_units {} {
  set block [ord::get_db_block]
  set follower [dict create]
  foreach port {rst_n s_axi_aresetn} {
    set net [[$block findBTerm $port] getNet]
    foreach first [flops_behind $net] {
      set second [flops_behind [output_net $first]]
      if {[llength $second] != 1} {
        fail "synchroniser stage [$first getName] feeds [llength $second] flops"
      }
      dict set follower [$first getName] [lindex $second 0]
    }
  }
  if {[dict size $follower] != 2} {
    fail "found [dict size $follower] reset synchronisers, expected 2"
  }
  set followers {}
  dict for {first second} $follower {
    lappend followers [$second getName]
  }

  set units {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    if {$name in $followers} {
      continue
    }
    set box [$inst getBBox]
    set members [list $inst]
    if {[dict exists $follower $name]} {
      lappend members [dict get $follower $name]
    }
    lappend units [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $members]
  }
  return $units
}

# cuts ordered units into scan_chains bands of equal flop counts
proc cut_bands {units} {
  set flop_count 0
  foreach unit $units {
    incr flop_count [llength [lindex $unit 2]]
  }
  set bands {}
  set taken 0
  set band {}
  foreach unit $units {
    lappend band $unit
    incr taken [llength [lindex $unit 2]]
    if {$taken * $::scan_chains >= ([llength $bands] + 1) * $flop_count} {
      lappend bands $band
      set band {}
    }
  }
  if {[llength $band] > 0} {
    lappend bands $band
  }
  if {[llength $bands] != $::scan_chains} {
    fail "split the flops into [llength $bands] chains, expected $::scan_chains"
  }
  return $bands
}

# Links each chain, in the order given, from the net at its head to the load
# at its tail (a port, or the buffer in front of it), and writes the chain
# list.
proc stitch {chains heads tails file} {
  set block [ord::get_db_block]
  set chain_file [open $file w]
  set lengths {}
  set index 0
  foreach flops $chains head [dict values $heads] tail [dict values $tails] {
    set net $head
    set position 0
    foreach flop $flops {
      set si [$flop findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $net
      set qn [$flop findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_net_${index}_$position]
        $qn connect $net
      }
      puts $chain_file "$index $position [$flop getName]"
      incr position
    }
    $tail connect $net
    lappend lengths [llength $flops]
    incr index
  }
  close $chain_file

  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  puts "scan chains: $::scan_chains, [tcl::mathop::+ {*}$lengths] flops, lengths $shortest to $longest"
  if {$longest > $::scan_max_length} {
    fail "a chain holds $longest flops"
  }
  if {$longest - $shortest > $::scan_balance * $longest} {
    fail "chains of $shortest to $longest flops are not balanced"
  }
}

# the tree stage takes the procedures alone
if {[info exists scan_stitch_procedures]} {
  return
}

load_stage 5_global_place
set block [ord::get_db_block]

# Equal shares of flops in bands from south to north. Each chain runs east
# along the lower half of its band and back west along the upper half, so
# that both ends lie on the west edge.
set chains {}
foreach band [cut_bands [lsort -integer -index 1 [scan_units]]] {
  set half [expr {[llength $band] / 2}]
  set lower [lsort -integer -index 0 [lrange $band 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 0 [lrange $band $half end]]
  set flops {}
  foreach unit [concat $lower $upper] {
    lappend flops {*}[lindex $unit 2]
  }
  lappend chains $flops
}

# the scan_out ports leave their constants for the last flops
set heads [dict create]
set tails [dict create]
for {set index 0} {$index < $scan_chains} {incr index} {
  set in_term [$block findBTerm $scan_in_port\[$index\]]
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $scan_in_port\[$index\]]
    $in_term connect $net
  }
  dict set heads $index $net

  set out_term [$block findBTerm $scan_out_port\[$index\]]
  set old [$out_term getNet]
  if {$old ne "NULL"} {
    $out_term disconnect
    if {[llength [$old getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$old getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old
      }
    }
  }
  dict set tails $index $out_term
}
# the tree stage cuts the chains again by clock leaf and writes scan_chains.txt
stitch $chains $heads $tails $out_dir/scan_chains_placed.txt

save_stage 6_scan_stitch
