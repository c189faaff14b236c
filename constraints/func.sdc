# func: mission mode, times in ps and loads in fF

# clocks
create_clock -name core_clk -period 1052 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name ts_clk -period 3200 [get_ports ts_clk]
set_clock_uncertainty -setup 95 [get_clocks ts_clk]
set_clock_uncertainty -hold 8 [get_clocks ts_clk]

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

# header link, west edge
set_input_delay {*}$core_outside -max 475 [get_ports {hdr_valid hdr_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {hdr_valid hdr_data[*]}]
set_output_delay {*}$core_outside -max 475 [get_ports hdr_ready]
set_output_delay {*}$core_outside -min 0 [get_ports hdr_ready]

# placement link, east edge
set_input_delay {*}$core_outside -max 475 [get_ports pl_ready]
set_input_delay {*}$core_outside -min 0 [get_ports pl_ready]
set_output_delay {*}$core_outside -max 475 [get_ports {pl_valid pl_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {pl_valid pl_data[*]}]

# retransmit requests and credit return, north edge
set_input_delay {*}$core_outside -max 685 [get_ports cr_valid]
set_input_delay {*}$core_outside -min 0 [get_ports cr_valid]
set_output_delay {*}$core_outside -max 685 [get_ports {rtx_valid rtx_data[*] rtx_link_up}]
set_output_delay {*}$core_outside -min 0 [get_ports {rtx_valid rtx_data[*] rtx_link_up}]

# local time, south edge
set_input_delay {*}$ts_outside -max 1600 [get_ports {ts_time[*]}]
set_input_delay {*}$ts_outside -min 0 [get_ports {ts_time[*]}]

# test_mode is low in mission mode, where every reset comes through its synchronizers; without this the raw resets' test bypass is timed into every register
set_case_analysis 0 [get_ports test_mode]

# test ports, timed as core_clk inputs so that shift paths get hold repair
set_input_delay {*}$core_outside -max 475 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_outside -max 475 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# resets
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$ts_outside 0 [get_ports ts_rst_n]
set reset_ports [get_ports {core_rst_n ts_rst_n}]
# the raw resets are asynchronous, sampled by two-flop reset synchronizers in both clock domains, and core_rst_n also sets the two flops of the output clear, so they get a bound of one core_clk period instead of a budget
set_max_delay 1052 -ignore_clock_latency -from $reset_ports
# no hold check applies to an asynchronous reset, whose release the synchronizers retime
set_false_path -hold -from $reset_ports

# ts_clk and core_clk crossings
# local time crosses as a held 64-bit value qualified by a request toggle through a two-flop synchronizer, so data and toggle are bounded to one core_clk period, well inside the two-cycle synchronizer delay
set_max_delay 1052 -ignore_clock_latency -from [get_clocks ts_clk] -to [get_clocks core_clk]
# the acknowledge toggle returns through a two-flop synchronizer in ts_clk and is bounded alike
set_max_delay 1052 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ts_clk]
# the clocks are asynchronous, so no hold relation exists across the crossing
set_false_path -hold -from [get_clocks ts_clk] -to [get_clocks core_clk]
# the same holds for the acknowledge direction
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ts_clk]
