# core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# scan_en is held low in the functional mode
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# links
set_input_delay {*}$core -max 555 [get_ports {link*_valid link*_flit*}]
set_input_delay {*}$core -min 0 [get_ports {link*_valid link*_flit*}]
set_output_delay {*}$core -max 555 [get_ports link*_credit]
set_output_delay {*}$core -min 0 [get_ports link*_credit]

# broadcast
set_output_delay {*}$core -max 555 [get_ports {bcast_valid bcast_flit*}]
set_output_delay {*}$core -min 0 [get_ports {bcast_valid bcast_flit*}]
set_input_delay {*}$core -max 555 [get_ports bcast_credit]
set_input_delay {*}$core -min 0 [get_ports bcast_credit]

# local port
set_input_delay {*}$core -max 390 [get_ports {local_valid local_flit*}]
set_input_delay {*}$core -min 0 [get_ports {local_valid local_flit*}]
set_output_delay {*}$core -max 390 [get_ports local_credit]
set_output_delay {*}$core -min 0 [get_ports local_credit]

# memory read request and response
set_output_delay {*}$core -max 445 [get_ports {mem_req_valid mem_req_row* mem_req_dims* mem_req_state mem_rsp_ready}]
set_output_delay {*}$core -min 0 [get_ports {mem_req_valid mem_req_row* mem_req_dims* mem_req_state mem_rsp_ready}]
set_input_delay {*}$core -max 445 [get_ports {mem_req_ready mem_rsp_valid mem_rsp_data*}]
set_input_delay {*}$core -min 0 [get_ports {mem_req_ready mem_rsp_valid mem_rsp_data*}]

# memory write
set_output_delay {*}$core -max 445 [get_ports {mem_wr_valid mem_wr_row* mem_wr_beat* mem_wr_data* mem_wr_last}]
set_output_delay {*}$core -min 0 [get_ports {mem_wr_valid mem_wr_row* mem_wr_beat* mem_wr_data* mem_wr_last}]
set_input_delay {*}$core -max 445 [get_ports mem_wr_ready]
set_input_delay {*}$core -min 0 [get_ports mem_wr_ready]

# register ring
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data*}]

# scan: chains 0 to 3 in the core domain, chain 4 in the ring domain; the chains link flops
# that are timed in this mode too, so the core ports get the link ports' budget
set_input_delay {*}$core -max 555 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core -max 555 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[4]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[4]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[4]}]

# resets
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]

# rst_n and ring_rst_n are asynchronous at the pins and enter two-flop synchronizers, bounded to one core period
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# no hold check on the asynchronous resets, whose synchronizers take any arrival
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clk and ring_clk are asynchronous, and every crossing is a synchronized request or level
# whose data is held for the synchronizer's two cycles: bound each path to one core period
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# the ring side's handshake data into the core, bounded as the other direction
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# no hold check across the asynchronous clocks, whose synchronizers take any arrival
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# no hold check from the ring side into the core, as above
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
