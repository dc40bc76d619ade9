source [file join [file dirname [info script]] common.tcl]

load_stage 2_pdn

tapcell -distance $tap_distance -tapcell_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

global_connect
check_supplies
check_macros

save_stage 3_tapcell
