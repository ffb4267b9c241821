# core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is held high in the shift mode
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM macros have a typical view only, so they get twice the derate of the cells
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# port drivers and loads
# the block's timing views are written without drivers, because write_timing_model adds them to every arc
if {![info exists ::block_views] || !$::block_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# every port is launched and captured by a flop at the other level: 750 ps outside, 328 ps inside;
# an input arrives no earlier than that flop's fastest clock-to-output, taken as 20 ps

# banks
set_input_delay {*}$core -max 750 [get_ports {bank?_req bank?_hdr* bank?_valid bank?_data*}]
set_input_delay {*}$core -min 20 [get_ports {bank?_req bank?_hdr* bank?_valid bank?_data*}]
set_output_delay {*}$core -max 750 [get_ports {bank?_take bank?_pull bank?_done_valid bank?_done_slot*}]
set_output_delay {*}$core -min 0 [get_ports {bank?_take bank?_pull bank?_done_valid bank?_done_slot*}]

# memory
# the memory inputs come from the top's memory-port skid registers beside the engine: 215.8 ps
# outside at most in the flat timing of run 39, plus 100 ps of margin
set_input_delay {*}$core -max 320 [get_ports {mem_req_ready mem_rsp_valid mem_rsp_data* mem_wr_ready mem_wr_sent}]
set_input_delay {*}$core -min 20 [get_ports {mem_req_ready mem_rsp_valid mem_rsp_data* mem_wr_ready mem_wr_sent}]
set_output_delay {*}$core -max 750 [get_ports {mem_req_valid mem_req_row* mem_req_dims* mem_req_state mem_rsp_ready}]
set_output_delay {*}$core -min 0 [get_ports {mem_req_valid mem_req_row* mem_req_dims* mem_req_state mem_rsp_ready}]
set_output_delay {*}$core -max 750 [get_ports {mem_wr_valid mem_wr_row* mem_wr_beat* mem_wr_data* mem_wr_last}]
set_output_delay {*}$core -min 0 [get_ports {mem_wr_valid mem_wr_row* mem_wr_beat* mem_wr_data* mem_wr_last}]

# broadcast
set_input_delay {*}$core -max 750 [get_ports {bcast_ready bcast_sent}]
set_input_delay {*}$core -min 20 [get_ports {bcast_ready bcast_sent}]
set_output_delay {*}$core -max 750 [get_ports {bcast_valid bcast_flit*}]
set_output_delay {*}$core -min 0 [get_ports {bcast_valid bcast_flit*}]

# configuration
set_input_delay {*}$core -max 750 [get_ports cfg_*]
set_input_delay {*}$core -min 20 [get_ports cfg_*]

# reset from the top's register stage, which stands next to the pin: 300 ps outside, so
# that the fan-out to every flop gets 778 ps inside
set_input_delay {*}$core -max 300 [get_ports rst_n]
set_input_delay {*}$core -min 20 [get_ports rst_n]

# spares
set_input_delay {*}$core -max 750 [get_ports spare_in*]
set_input_delay {*}$core -min 20 [get_ports spare_in*]
set_output_delay {*}$core -max 750 [get_ports spare_out*]
set_output_delay {*}$core -min 0 [get_ports spare_out*]

# scan
set_input_delay {*}$core -max 4000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 20 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 4000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
