source /opt/signoff/sdc.tcl

# mux inputs
create_clock -name clk_hi -period 1250 [get_ports clk_hi]
set_clock_uncertainty -setup 37.5 [get_clocks clk_hi]
set_clock_uncertainty -hold 10 [get_clocks clk_hi]
create_clock -name clk_lo -period 2500 [get_ports clk_lo]
set_clock_uncertainty -setup 75 [get_clocks clk_lo]
set_clock_uncertainty -hold 10 [get_clocks clk_lo]

# controller clock
# the mux has three clock gates joined by inverters and a NAND3 (u_or). The gate that the mode
# leaves off has its enable held at 0, so only the selected input reaches the mux output where
# clk_mc is defined.
set mux_gates [get_cells -filter "ref_name =~ ICGx*" u_clk_mux.*]
set mux_or [get_cells u_clk_mux.u_or]
foreach gate $mux_gates {
  set clock_source [get_fanin -flat -startpoints_only -to [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]]
  if { [get_name $clock_source] == $idle_source } {
    # deselected mux input, its gate enable is low in this mode
    set_case_analysis 0 [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  }
}
# generated at the mux output so that the tree builder and the timer see one clock there
create_generated_clock -name clk_mc -combinational -source [get_ports $mc_source] -master_clock $mc_source [get_pins -of_objects $mux_or -filter "direction == output"]
set_clock_uncertainty -setup [expr { 0.03 * $mc_period }] [get_clocks clk_mc]
set_clock_uncertainty -hold 10 [get_clocks clk_mc]
# forwarded copy at the port, the sequencer's capture clock for cmd_ and tag_
create_generated_clock -name clk_mc_out -combinational -source [get_pins -of_objects $mux_or -filter "direction == output"] -master_clock clk_mc [get_ports clk_mc_out]
set_clock_uncertainty -setup [expr { 0.03 * $mc_period }] [get_clocks clk_mc_out]
set_clock_uncertainty -hold 10 [get_clocks clk_mc_out]

# fabric and register clocks
create_clock -name clk_fab -period 1000 [get_ports clk_fab]
set_clock_uncertainty -setup 30 [get_clocks clk_fab]
set_clock_uncertainty -hold 10 [get_clocks clk_fab]
create_clock -name clk_cfg -period 5000 [get_ports clk_cfg]
set_clock_uncertainty -setup 150 [get_clocks clk_cfg]
set_clock_uncertainty -hold 10 [get_clocks clk_cfg]

# test controls
# functional mode, scan shift and the test clock muxes are off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# the scan clock stays low outside test, and test_mode closes its paths anyway
set_case_analysis 0 [get_ports scan_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM views are typical only, so their cell delays take twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# fabric ports
set fabric_inputs [get_ports {fab_rd_valid fab_rd_addr[*] fab_rd_id[*] fab_rd_len[*] fab_rd_qos fab_wr_valid fab_wr_addr[*] fab_wr_id[*] fab_wr_len[*] fab_wr_qos fab_iss_ready fab_cpl_ready}]
set fabric_outputs [get_ports {fab_rd_ready fab_wr_ready fab_iss_valid fab_iss_record[*] fab_cpl_valid fab_cpl_record[*]}]
set fabric_clock [at_mean_arrival clk_fab]
set_input_delay {*}$fabric_clock -max 450 $fabric_inputs
set_input_delay {*}$fabric_clock -min 0 $fabric_inputs
set_output_delay {*}$fabric_clock -max 450 $fabric_outputs
set_output_delay {*}$fabric_clock -min 0 $fabric_outputs

# pass-through
set pass_inputs [get_ports {pt_in_valid pt_in_data[*] pt_in_side[*] pt_out_credit}]
set pass_outputs [get_ports {pt_out_valid pt_out_data[*] pt_out_side[*] pt_in_credit}]
set_input_delay {*}$fabric_clock -max 350 $pass_inputs
set_input_delay {*}$fabric_clock -min 0 $pass_inputs
set_output_delay {*}$fabric_clock -max 350 $pass_outputs
set_output_delay {*}$fabric_clock -min 0 $pass_outputs

# register port
set register_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set register_clock [at_mean_arrival clk_cfg]
set_input_delay {*}$register_clock -max 2500 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 2500 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# command bus and tags
set command_outputs [get_ports {cmd_valid cmd_data[*] tag_valid tag_write tag_id[*] tag_len[*]}]
set command_clock [at_mean_arrival clk_mc]
set_output_delay {*}$command_clock -max $command_budget $command_outputs
set_output_delay {*}$command_clock -min 0 $command_outputs

# raw resets
# each reset pin is asynchronous and ends on the first stages of its reset synchronizers,
# so it is bounded rather than timed against a clock.
set raw_resets [get_ports {rst_fab_n rst_mc_n rst_cfg_n}]
set_max_delay -ignore_clock_latency 1000 -from $raw_resets
set_false_path -hold -from $raw_resets

# clock domain crossings
# every path between asynchronous clocks ends in a synchronizer or on data that a synchronized
# handshake holds. The bound is one fabric cycle, the shortest period, which keeps Gray pointer skew below it.
set mc_domain [get_clocks [list clk_mc $mc_source]]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks [list clk_fab clk_cfg $idle_source]] -to $mc_domain
set_false_path -hold -from [get_clocks [list clk_fab clk_cfg $idle_source]] -to $mc_domain
# into the fabric clock, same bound
set_max_delay -ignore_clock_latency 1000 -from [get_clocks [list clk_mc $mc_source clk_cfg $idle_source]] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks [list clk_mc $mc_source clk_cfg $idle_source]] -to [get_clocks clk_fab]
# into the register clock, same bound
set_max_delay -ignore_clock_latency 1000 -from [get_clocks [list clk_mc $mc_source clk_fab $idle_source]] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks [list clk_mc $mc_source clk_fab $idle_source]] -to [get_clocks clk_cfg]
# into the idle mux input, its select synchronizer, same bound
set_max_delay -ignore_clock_latency 1000 -from [get_clocks [list clk_mc $mc_source clk_fab clk_cfg]] -to [get_clocks $idle_source]
set_false_path -hold -from [get_clocks [list clk_mc $mc_source clk_fab clk_cfg]] -to [get_clocks $idle_source]
