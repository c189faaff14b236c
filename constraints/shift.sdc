# shift: scan shift at 100 MHz with both clock ports driven in phase, times in ps and loads in fF

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ts_clk -period 10000 [get_ports ts_clk]
set_clock_uncertainty -setup 100 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test set-up
# scan_en is held high for the whole of shift, which also opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# test_mode is held high in test, so the resets bypass their synchronizers
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memory macros have a typical view only, so they carry twice the derate; fakeram_256x* is the context
# memory's macro in either configuration, one 256x128 or two 256x64
set macro_cells [get_lib_cells {*/fakeram_256x* */fakeregfile_128x64 */fakeregfile_32x46 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# drivers and loads
set clock_ports [get_ports {core_clk ts_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ts_outside [at_mean_arrival ts_clk]

# core_clk ports
set core_inputs [get_ports {hdr_valid hdr_data[*] pl_ready cr_valid core_rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set core_outputs [get_ports {hdr_ready pl_valid pl_data[*] rtx_valid rtx_data[*] rtx_link_up scan_out[*]}]
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# ts_clk ports
set ts_inputs [get_ports {ts_time[*] ts_rst_n}]
set_input_delay {*}$ts_outside -max 3000 $ts_inputs
set_input_delay {*}$ts_outside -min 0 $ts_inputs
