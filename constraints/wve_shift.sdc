# Write-verify engine, scan shift mode

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.3 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk hclk}]
}

# scan_en is left free, so that its change between shift and capture is timed with its budget below.
# Hand every flop's reset to the reset pins, past the synchronizers: scan_mode is static in test
set_case_analysis 1 [get_ports scan_mode]
# Hold the core reset inactive, as the tester does while the chains shift
set_case_analysis 1 [get_ports rst_n]
# Hold the bus reset inactive, as the tester does while the chains shift
set_case_analysis 1 [get_ports hresetn]

# Port loads and drivers
set_load 0.020 [all_outputs]
set_load 0.020 [all_inputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]

# Slew limit, which also holds at the SRAM address and mask pins in place of their own 0.04 ns
set_max_transition 0.75 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macros twice as much, since they have a typical view only
foreach macro {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_hclk [at_mean_arrival hclk]

# clk: bridge write, 10 ns
set bridge_write_in [get_ports {br_wr_valid br_wr_last br_wr_addr[*] br_wr_data[*]}]
set_input_delay {*}$at_clk -max 10.0 $bridge_write_in
set_input_delay {*}$at_clk -min 0.0 $bridge_write_in
set_output_delay {*}$at_clk -max 10.0 [get_ports br_wr_ready]
set_output_delay {*}$at_clk -min 0.0 [get_ports br_wr_ready]

# clk: bridge read, 10 ns
set bridge_read_in [get_ports {br_rd_valid br_rd_addr[*]}]
set bridge_read_out [get_ports {br_rd_ready br_rsp_valid br_rsp_last br_rsp_data[*]}]
set_input_delay {*}$at_clk -max 10.0 $bridge_read_in
set_input_delay {*}$at_clk -min 0.0 $bridge_read_in
set_output_delay {*}$at_clk -max 10.0 $bridge_read_out
set_output_delay {*}$at_clk -min 0.0 $bridge_read_out

# clk: array command, 10 ns
set array_command [get_ports {arr_cmd_valid arr_cmd[*] arr_bank[*] arr_row[*] arr_beat arr_set_amp[*] arr_reset_amp[*] arr_cancel arr_cancel_bank[*]}]
set_output_delay {*}$at_clk -max 10.0 $array_command
set_output_delay {*}$at_clk -min 0.0 $array_command

# clk: array status, 10 ns
set array_status [get_ports {arr_bank_busy[*] arr_rvalid}]
set_input_delay {*}$at_clk -max 10.0 $array_status
set_input_delay {*}$at_clk -min 0.0 $array_status

# clk: array data, 10 ns
set array_data_out [get_ports {arr_wdata[*] arr_wen[*]}]
set_input_delay {*}$at_clk -max 10.0 [get_ports {arr_rdata[*]}]
set_input_delay {*}$at_clk -min 0.0 [get_ports {arr_rdata[*]}]
set_output_delay {*}$at_clk -max 10.0 $array_data_out
set_output_delay {*}$at_clk -min 0.0 $array_data_out

# clk: scan chains 0 to 30, 10 ns
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 31} {incr chain} {
    lappend clk_scan_in "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$at_clk -max 10.0 [get_ports $clk_scan_in]
set_input_delay {*}$at_clk -min 0.0 [get_ports $clk_scan_in]
set_output_delay {*}$at_clk -max 10.0 [get_ports $clk_scan_out]
set_output_delay {*}$at_clk -min 0.0 [get_ports $clk_scan_out]

# hclk: AHB-Lite, 10 ns
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$at_hclk -max 10.0 $ahb_in
set_input_delay {*}$at_hclk -min 0.0 $ahb_in
set_output_delay {*}$at_hclk -max 10.0 $ahb_out
set_output_delay {*}$at_hclk -min 0.0 $ahb_out

# hclk: interrupt, 10 ns
set_output_delay {*}$at_hclk -max 10.0 [get_ports irq]
set_output_delay {*}$at_hclk -min 0.0 [get_ports irq]

# clk and hclk: scan enable, 10 ns. It reaches the scan flops and clock gates of both clocks.
set_input_delay {*}$at_clk -max 10.0 [get_ports scan_en]
set_input_delay {*}$at_clk -min 0.0 [get_ports scan_en]
set_input_delay {*}$at_hclk -max 10.0 -add_delay [get_ports scan_en]
set_input_delay {*}$at_hclk -min 0.0 -add_delay [get_ports scan_en]

# hclk: scan chain 31, 10 ns
set_input_delay {*}$at_hclk -max 10.0 [get_ports {scan_in[31]}]
set_input_delay {*}$at_hclk -min 0.0 [get_ports {scan_in[31]}]
set_output_delay {*}$at_hclk -max 10.0 [get_ports {scan_out[31]}]
set_output_delay {*}$at_hclk -min 0.0 [get_ports {scan_out[31]}]

# The timer still sees the flops' data pins while the chains shift, so each crossing keeps its functional
# bound of one clk period (9.259 ns).

# hclk to clk: request
set request [get_cells {u_ahb.req$*}]
set request_first_stage [get_pins {u_regs.u_req_sync.meta*/D}]
# Bound the request level into its two-flop synchronizer to one clk period, the shorter period
set_max_delay -ignore_clock_latency 9.259 -from $request -to $request_first_stage
# Drop its hold check, which means nothing between unrelated clocks
set_false_path -hold -from $request -to $request_first_stage

# hclk to clk: address, write flag and write data
set request_words [get_cells {u_ahb.req_write$* u_ahb.req_addr[*]$* u_ahb.req_wdata[*]$*}]
# Bound the held words to one clk period: they stay in their registers while the request is high, and clk
# loads them only after the synchronized request, so they have settled by then
set_max_delay -ignore_clock_latency 9.259 -from $request_words -to [get_clocks clk]
# Drop their hold checks, since the words do not change while clk loads them
set_false_path -hold -from $request_words -to [get_clocks clk]

# clk to hclk: acknowledge and irq
set clk_levels [get_cells {u_regs.ack$* u_regs.irq_level$*}]
set hclk_first_stages [get_pins {u_ahb.u_ack_sync.meta*/D u_ahb.u_irq_sync.meta*/D}]
# Bound the acknowledge and irq levels into their two-flop synchronizers to one clk period
set_max_delay -ignore_clock_latency 9.259 -from $clk_levels -to $hclk_first_stages
# Drop their hold checks, which mean nothing between unrelated clocks
set_false_path -hold -from $clk_levels -to $hclk_first_stages

# clk to hclk: read data
set read_words [get_cells {u_regs.ack_rdata[*]$*}]
# Bound the held read data to one clk period: it stays in its register from the acknowledge until the
# request falls, and hclk loads it only after the synchronized acknowledge
set_max_delay -ignore_clock_latency 9.259 -from $read_words -to [get_clocks hclk]
# Drop its hold check, since the data does not change while hclk loads it
set_false_path -hold -from $read_words -to [get_clocks hclk]
