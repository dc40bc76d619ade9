set_units -time ps -capacitance fF

# core clock
create_clock -name clk -period 1000 [get_ports clk]

# axi_phase opens the AXI4-Lite clock gate for every other pulse of clk, so its
# output is a generated clock that rises with every other rising edge of clk
create_generated_clock -name axi_clk -source [get_ports clk] -master_clock clk \
    -edges {1 2 5} [get_pins u_axi_clock_gate.u_clock_gate.u_icg/GCLK]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan shift is off in functional mode; scan flops and clock gates take their
# functional inputs
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macro has a typical view only, so it takes twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports -filter "direction == output" {child* parent*}]
set_load 5 [get_ports -filter "direction == output" {s_axi_* scan_out*}]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# child links
set_input_delay {*}$core -max 400 [get_ports -filter "direction == input" child*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" child*]
set_output_delay {*}$core -max 400 [get_ports -filter "direction == output" child*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" child*]

# parent links
set_input_delay {*}$core -max 550 [get_ports -filter "direction == input" parent*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" parent*]
set_output_delay {*}$core -max 550 [get_ports -filter "direction == output" parent*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" parent*]

# configuration port
set_input_delay {*}$axi -max 900 [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$axi -min 0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$axi -max 900 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi -min 0 [get_ports -filter "direction == output" s_axi_*]

# reset, clock phase and scan
set_input_delay {*}$core -max 400 [get_ports {rst_n axi_phase scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {rst_n axi_phase scan_en scan_in*}]
set_output_delay {*}$core -max 400 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
