# The change is added around the released logic, which stays as it is. While
# the head of a channel is stale and the link is up, the released logic reads
# that channel's valid bits as 0, so it neither sends nor counts a stall. Out
# of reset, the read pointer, the valid bits and pop of the channel are then
# overridden to discard the head. The valid bits are gated in reset too,
# because out_flit has no reset and follows the send decision.

source [file join [file dirname [info script]] common.tcl]

foreach name {ECO_START_DB ECO_START_CHAINS} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail "no $name"
  }
}

set ::clock_tree_built 1
read_corners
read_db $::env(ECO_START_DB)
read_dont_use
set_mode func
set_mode shift
define_scene shift_ss -mode shift -liberty $::slow_libs
define_scene shift_ff -mode shift -liberty $::fast_libs
set_mode func
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer

set block [ord::get_db_block]
set db [ord::get_db]
set num_ports 6
set num_vcs 2
set oq_depth 4

# kind: master and its input pins in the order that gate takes them
set eco_cells {
  nor2 {NOR2x1_ASAP7_75t_R {A B}} nor3 {NOR3x1_ASAP7_75t_R {A B C}}
  nor2_strong {NOR2x2_ASAP7_75t_R {A B}} or2 {OR2x2_ASAP7_75t_R {A B}}
  and3 {AND3x1_ASAP7_75t_R {A B C}} and4 {AND4x1_ASAP7_75t_R {A B C D}}
  inv {INVx1_ASAP7_75t_R {A}} ao22 {AO22x1_ASAP7_75t_R {A1 A2 B1 B2}}
  oa21 {OA21x2_ASAP7_75t_R {A1 A2 B}} nand2 {NAND2x1_ASAP7_75t_R {A B}}
  oai22 {OAI22x1_ASAP7_75t_R {A1 A2 B1 B2}} ao221 {AO221x2_ASAP7_75t_R {A1 A2 B1 B2 C}}
  flop {SDFHx1_ASAP7_75t_R {D SE SI CLK}}
}
set dont_use_list [split [string trim [read [open $dont_use_file]]] "\n"]
foreach {kind cell} $eco_cells {
  set master [lindex $cell 0]
  if {[$db findMaster $master] eq "NULL"} {
    fail "no master $master"
  }
  if {$master in $dont_use_list} {
    fail "$master is on the do-not-use list"
  }
}

# the database keeps the brackets of flattened names escaped
proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [odb_name $name]]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

# the procedures of eco.tcl that the edit uses before eco.tcl is read
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}
proc frozen_state {} {
  set block [ord::get_db_block]
  set state [list [[$block getDieArea] ll] [[$block getDieArea] ur] [[$block getCoreArea] ll] [[$block getCoreArea] ur]]
  foreach inst [macros] {
    lappend state [$inst getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
  }
  return $state
}

# the flops of the design by register name (the name before the cell's suffix)
set flops [dict create]
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  set at [string first {$_} $name]
  if {$at > 0 && [[$inst getMaster] findMTerm QN] ne "NULL"} {
    dict set flops [string range $name 0 [expr {$at - 1}]] $inst
  }
}
proc flop {register} {
  if {![dict exists $::flops $register]} {
    fail "no flop for register $register"
  }
  return [dict get $::flops $register]
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return $net
}

set counter 0
proc new_net {prefix} {
  incr ::counter
  return [odb::dbNet_create $::block ${prefix}_n$::counter]
}
set added_cells {}
# a gate from input nets (in the order of the master's input pins) to a new
# net, placed later at the given point
proc gate {prefix kind inputs where} {
  lassign [dict get $::eco_cells $kind] name pins
  set master [$::db findMaster $name]
  incr ::counter
  set inst [odb::dbInst_create $::block $master ${prefix}_g$::counter]
  set out Y
  if {[llength $pins] != [llength $inputs]} {
    fail "[$master getName] has [llength $pins] inputs, [llength $inputs] given"
  }
  foreach pin $pins net $inputs {
    [$inst findITerm $pin] connect $net
  }
  set net [new_net $prefix]
  [$inst findITerm $out] connect $net
  lappend ::added_cells [list $inst $where]
  return $net
}

# the loads of a flop's output that take part in the function; the scan path
# (SI pins, and buffers that feed only SI pins) stays on the flop
proc scan_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      set out [[$inst findITerm [$mterm getName]] getNet]
    }
  }
  if {$out eq "NULL"} {
    return 0
  }
  foreach load [$out getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    if {![scan_only $load]} {
      return 0
    }
  }
  return 1
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

set frozen [frozen_state]
remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before {}
foreach net [signal_nets] {
  dict set pins_before [$net getName] [net_pins $net]
}
global_route -start_incremental

set reset_qn [pin_net [flop u_core_reset_sync.rst_n_out] QN]
set new_flops {}
set moved_loads 0
for {set port 0} {$port < $num_ports} {incr port} {
  set unit "g_port\[$port\].u_output"
  set own_qn [pin_net [flop "g_port\[$port\].u_input.own_up"] QN]
  set partner_qn [pin_net [flop "g_port\[$port\].u_input.partner_up"] QN]
  set port_flops {}
  for {set k 0} {$k < $num_vcs * $oq_depth} {incr k} {
    lappend port_flops [flop "$unit.read_pointer\[$k\]"] [flop "$unit.entry_valid\[$k\]"]
  }
  set where [centre $port_flops]
  set prefix "eco_s6_p$port"
  set link_up [gate $prefix nor2_strong [list $own_qn $partner_qn] $where]
  set lu_ok [gate $prefix nor3 [list $reset_qn $own_qn $partner_qn] $where]
  for {set vc 0} {$vc < $num_vcs} {incr vc} {
    set prefix "eco_s6_p${port}_c$vc"
    set rpn {}
    set evn {}
    set ew {}
    set rp_flops {}
    set ev_flops {}
    set st_flops {}
    set stn {}
    for {set e 0} {$e < $oq_depth} {incr e} {
      set k [expr {$vc * $oq_depth + $e}]
      lappend rp_flops [flop "$unit.read_pointer\[$k\]"]
      lappend ev_flops [flop "$unit.entry_valid\[$k\]"]
      lappend rpn [pin_net [lindex $rp_flops end] QN]
      lappend evn [pin_net [lindex $ev_flops end] QN]
      lappend ew [pin_net [find_inst "$unit.g_vc\[$vc\].g_entry\[$e\].u_clock_gate.u_icg"] ENA]
    }
    set where [centre [concat $rp_flops $ev_flops]]

    # stale flags, named as synthesis names the register
    for {set e 0} {$e < $oq_depth} {incr e} {
      set k [expr {$vc * $oq_depth + $e}]
      set master [$db findMaster [lindex [dict get $eco_cells flop] 0]]
      set inst [odb::dbInst_create $block $master [odb_name "$unit.entry_stale\[$k\]"]\$_SDFF_PP1_]
      set qn [new_net $prefix]
      [$inst findITerm QN] connect $qn
      lappend st_flops $inst
      lappend stn $qn
      lappend added_cells [list $inst $where]
      lappend new_flops $inst
    }

    # head stale (entries 0 and 1, 2 and 3), and override
    set low_half [gate $prefix oai22 [list [lindex $stn 0] [lindex $rpn 0] [lindex $stn 1] [lindex $rpn 1]] $where]
    set high_half [gate $prefix oai22 [list [lindex $stn 2] [lindex $rpn 2] [lindex $stn 3] [lindex $rpn 3]] $where]
    set hs [gate $prefix or2 [list $low_half $high_half] $where]
    set all_empty [gate $prefix and4 $evn $where]
    set not_empty [gate $prefix inv [list $all_empty] $where]
    set ov [gate $prefix and3 [list $lu_ok $hs $not_empty] $where]
    set ovn [gate $prefix inv [list $ov] $where]

    # the released logic reads the valid bits as 0 while the head is stale
    # and the link up, one gate deep on these paths
    foreach inst $ev_flops net $evn {
      set gated [gate $prefix ao221 [list $link_up $low_half $link_up $high_half $net] $where]
      foreach iterm [$net getITerms] {
        set load_inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [string match "${prefix}_g*" [$load_inst getName]] || [scan_only $iterm]} {
          continue
        }
        $iterm disconnect
        $iterm connect $gated
        incr moved_loads
      }
    }

    # overrides of the next state while ov holds
    for {set e 0} {$e < $oq_depth} {incr e} {
      set previous [expr {($e + $oq_depth - 1) % $oq_depth}]
      set rp_inst [lindex $rp_flops $e]
      set old [pin_net $rp_inst D]
      set turned [gate $prefix inv [list [lindex $rpn $previous]] $where]
      set d [gate $prefix ao22 [list $ov $turned $ovn $old] $where]
      [$rp_inst findITerm D] disconnect
      [$rp_inst findITerm D] connect $d

      set ev_inst [lindex $ev_flops $e]
      set old [pin_net $ev_inst D]
      set valid [gate $prefix inv [list [lindex $evn $e]] $where]
      set kept [gate $prefix oa21 [list $valid [lindex $ew $e] [lindex $rpn $e]] $where]
      set d [gate $prefix ao22 [list $ov $kept $ovn $old] $where]
      [$ev_inst findITerm D] disconnect
      [$ev_inst findITerm D] connect $d

      # stale flag: set unless reset released and link up, cleared by a write
      set cleared [gate $prefix or2 [list [lindex $stn $e] [lindex $ew $e]] $where]
      set d [gate $prefix nand2 [list $lu_ok $cleared] $where]
      [[lindex $st_flops $e] findITerm D] connect $d
    }
    set pop_inst [flop "$unit.pop\[$vc\]"]
    set old [pin_net $pop_inst D]
    set d [gate $prefix or2 [list $ov $old] $where]
    [$pop_inst findITerm D] disconnect
    [$pop_inst findITerm D] connect $d
  }
}
puts "eco s6: [llength $added_cells] cells added, [llength $new_flops] of them flops, $moved_loads loads moved to gated valid bits"

# each stale flag goes into a chain after the nearest free-running output
# unit flop of its port, on that flop's clock leaf and scan enable
set chain_of {}
set chains {}
foreach line [split [string trim [read [open $::env(ECO_START_CHAINS)]]] "\n"] {
  lassign [split $line " "] index position name
  dict lappend chains $index $name
  dict set chain_of $name $index
}
set taken {}
foreach inst $new_flops {
  regexp {^(g_port\[\d+\]\.u_output)\.} [plain_name [$inst getName]] -> unit
  set best ""
  set best_distance ""
  lassign [lindex $added_cells [lsearch -index 0 $added_cells $inst] 1] x y
  foreach {register candidate} $flops {
    set field [lindex [split [string range $register [string length $unit] end] {.[}] 1]
    if {[string first "$unit." $register] != 0
        || $field ni {read_pointer entry_valid credit_count write_pointer}} {
      continue
    }
    set name [$candidate getName]
    if {![dict exists $chain_of $name] || [dict exists $taken $name]} {
      continue
    }
    lassign [centre [list $candidate]] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no chain flop for [$inst getName]"
  }
  dict set taken [$best getName] 1
  [$inst findITerm CLK] connect [pin_net $best CLK]
  [$inst findITerm SE] connect [pin_net $best SE]
  set index [dict get $chain_of [$best getName]]
  set members [dict get $chains $index]
  set at [lsearch -exact $members [$best getName]]
  # the scan load of the flop before: the next flop's SI, or the first cell
  # of the buffers in front of it (or of the scan output)
  set best_qn [pin_net $best QN]
  set new_qn [pin_net $inst QN]
  set scan_loads {}
  foreach iterm [$best_qn getITerms] {
    if {![$iterm isOutputSignal] && [scan_only $iterm]} {
      lappend scan_loads $iterm
    }
  }
  foreach bterm [$best_qn getBTerms] {
    fail "[$best getName] drives a port directly"
  }
  if {[llength $scan_loads] != 1} {
    fail "[$best getName] has [llength $scan_loads] scan loads"
  }
  set load [lindex $scan_loads 0]
  $load disconnect
  $load connect $new_qn
  [$inst findITerm SI] connect $best_qn
  dict set chains $index [linsert $members [expr {$at + 1}] [$inst getName]]
  dict set chain_of [$inst getName] $index
}
set chain_file [open $out_dir/scan_chains.txt w]
set lengths {}
foreach index [lsort -integer [dict keys $chains]] {
  set position 0
  foreach name [dict get $chains $index] {
    puts $chain_file "$index $position $name"
    incr position
  }
  lappend lengths $position
}
close $chain_file
puts "eco s6: chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
if {[tcl::mathfunc::max {*}$lengths] > $::scan_max_length} {
  fail "a chain holds more than $::scan_max_length flops"
}

# new cells at their unit, the others locked while they are legalized
foreach entry $added_cells {
  lassign $entry inst where
  $inst setLocation {*}$where
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# new wires for every net whose pins changed
set rerouted 0
foreach net [signal_nets] {
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
    continue
  }
  incr rerouted
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco s6: $rerouted nets to route"
global_route -end_incremental -verbose
detailed_route -output_drc $out_dir/reports/12_s6_drc.rpt \
  -bottom_routing_layer $signal_bottom_layer -top_routing_layer $signal_top_layer
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  fail "$violations router violations after the edit"
}
filler_placement $filler_cells
global_connect
if {[frozen_state] ne $frozen} {
  fail "the edit changed the outline or a macro"
}
write_db $out_dir/12_s6_edit.odb
write_def $out_dir/12_s6_edit.def
puts "eco s6: edit routed, $rerouted nets"
