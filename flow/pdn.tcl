source [file join [file dirname [info script]] common.tcl]

load_stage 1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_strap_pitch -offset 2.7
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $m6_strap_pitch -offset 2.7
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing 0.128 -pitch $m7_strap_pitch -offset 5.4

# mesh, fed from the M9 pins
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing 1.6 -pitch $mesh_pitch -offset 4.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing 1.6 -pitch $mesh_pitch -offset 4.0 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 and V8 arrays closer than the kit's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# The SRAM supply pins are M4 bars across the macro. Each macro draws about
# 10 mA, so its own grid takes the current from the mesh down over the whole
# macro: M5 straps on the bars, M6 across them and M7 up to the M8 mesh. The
# M5 straps keep 0.4 um off both edges, where the signal pins are reached.
# Its halo above and below is half the rows' keep-out, so that the core
# straps still reach the rail of the row beside the macro.
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_grid_halo_y $macro_halo_x $macro_grid_halo_y]
add_pdn_stripe -grid sram -layer M5 -width $macro_strap_width -spacing 0.072 -pitch $macro_strap_pitch \
  -offset 0.5 -number_of_straps $macro_strap_count
add_pdn_stripe -grid sram -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $macro_m6_pitch -offset 0.5
add_pdn_stripe -grid sram -layer M7 -width $m7_strap_width -spacing 0.128 -pitch $macro_m7_pitch \
  -offset 1.0 -number_of_straps 2
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid sram -layers {M7 M8}

pdngen

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $out_dir/reports/grid_$net.rpt} message]} {
    fail "power grid $net: $message"
  }
}

save_stage 2_pdn
