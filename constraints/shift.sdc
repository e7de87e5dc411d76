source /opt/signoff/sdc.tcl

# scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# test controls
# shift mode, every clock root takes scan_clk and every flop takes SI
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# the two PLL clocks reach only the mux gates, which test_mode keeps closed, so holding them
# changes no path and keeps the timer from treating the pins as unclocked data inputs
set_case_analysis 0 [get_ports {clk_hi clk_lo}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM views are typical only, so their cell delays take twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# scan ports
set scan_clock [at_mean_arrival scan_clk]
set_input_delay {*}$scan_clock -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_clock -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -min 0 [get_ports {scan_out[*]}]

# functional ports
# the tester drives and strobes the other pins on scan_clk too, at the scan budget
set tester_inputs [get_ports -filter "direction == input" {fab_* cfg_* pt_*}]
set tester_outputs [get_ports -filter "direction == output" {fab_* cfg_* pt_* cmd_* tag_*}]
set_input_delay {*}$scan_clock -max 3000 $tester_inputs
set_input_delay {*}$scan_clock -min 0 $tester_inputs
set_output_delay {*}$scan_clock -max 3000 $tester_outputs
set_output_delay {*}$scan_clock -min 0 $tester_outputs

# forwarded clock
# in this mode the mux passes scan_clk, and clk_mc_out forwards it as it forwards clk_mc in the
# functional modes: it is a clock output, defined as a generated clock at the port, and not a
# data pin for the tester to strobe. Timed as data against scan_clk's mean register arrival, it
# failed hold by the skew between the tree leaf that drives the port and the median register
# (r19: -11.8 ps at FF), a relation that no receiver uses.
create_generated_clock -name clk_mc_out -combinational -source [get_ports scan_clk] -master_clock scan_clk [get_ports clk_mc_out]
set_clock_uncertainty -setup 300 [get_clocks clk_mc_out]
set_clock_uncertainty -hold 10 [get_clocks clk_mc_out]

# raw resets
# each reset pin is asynchronous and reaches its reset synchronizer, which scan_clk clocks in
# this mode, so it is bounded rather than timed against the clock.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_fab_n rst_mc_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_fab_n rst_mc_n rst_cfg_n}]
