source [file join [file dirname [info script]] .. flow settings.tcl]

set def_file $::env(VIEWS_DEF)
set view_dir $::env(VIEWS_OUT)
set view $::env(VIEWS_KIND)
file mkdir $view_dir

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_def $def_file

set clock_tree_built 1

if {$view eq "spef"} {
  # one RC set on this kit, with the kit's via resistance, which the
  # technology LEF does not hold
  source $platform_dir/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $view_dir/$design.spef
} elseif {$view eq "abstract"} {
  write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $view_dir/$design.v
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

  # pin order, by edge and position along it
  set die [[ord::get_db_block] getDieArea]
  set pins {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$term getBBox]
    if {[$box yMin] <= [$die yMin]} {
      set edge south
      set along [$box xMin]
    } elseif {[$box yMax] >= [$die yMax]} {
      set edge north
      set along [$box xMin]
    } elseif {[$box xMin] <= [$die xMin]} {
      set edge west
      set along [$box yMin]
    } else {
      set edge east
      set along [$box yMin]
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set layer [[[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer] getName]
    lappend pins [list $edge $along [$term getName] [$term getIoType] $layer \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  set handle [open $view_dir/${design}_pins.csv w]
  puts $handle "edge,pin,direction,layer,x_um,y_um"
  foreach pin [lsort -index 0 [lsort -integer -index 1 $pins]] {
    lassign $pin edge along name direction layer x y
    puts $handle "$edge,$name,[string tolower $direction],$layer,$x,$y"
  }
  close $handle
} elseif {$view eq "sdc"} {
  # constraints of one mode as applied, with the port delays resolved against the tree
  read_spef $view_dir/$design.spef
  read_sdc $::env(VIEWS_SDC)
  write_sdc -no_timestamp $view_dir/${design}_$::env(VIEWS_MODE)_$::env(VIEWS_CORNER).sdc
} else {
  # timing view of one corner, in a session of its own
  read_spef $view_dir/$design.spef
  read_sdc $::env(VIEWS_SDC)
  write_timing_model -library_name ${design}_$view $view_dir/${design}_$view.lib
}
