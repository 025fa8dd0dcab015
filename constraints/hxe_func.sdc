# Units are ps and fF (ASAP7 Liberty).

# CLOCKS
create_clock -name clk_core -period 1000 -waveform {0 500} [get_ports clk_core]
create_clock -name clk_fab -period 2000 -waveform {0 1000} [get_ports clk_fab]
create_clock -name clk_lnk -period 1000 -waveform {0 500} [get_ports clk_lnk]

set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_lnk}]
set_clock_uncertainty -setup 50 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fab clk_lnk}]

# The divider's phase error is on every path between clk_core and clk_fab,
# whichever clock captures, so those paths take the fabric figure both ways.
set_clock_uncertainty -setup 50 -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_clock_uncertainty -setup 50 -from [get_clocks clk_fab] -to [get_clocks clk_core]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk_core clk_fab clk_lnk}]
}

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only, so their delays take a wider derate.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# MODE
# Functional operation holds the test pins low.
set_case_analysis 0 [get_ports scan_mode]
if {![info exists ::flow_scan_enable_free] || !$::flow_scan_enable_free} {
  # Left free in the flow only, so that shift paths get their hold repair.
  set_case_analysis 0 [get_ports scan_en]
}

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [get_ports {lnk_tx_data[*] lnk_tx_sop lnk_tx_valid lnk_rx_ready}]
set_load 6 [get_ports {fab_in_ready fab_out_valid fab_out_type fab_out_tag[*] fab_out_last fab_out_data[*]}]
set_load 4 [get_ports {agg_rsp_valid agg_rsp_data[*] agg_ready}]
set_load 4 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl

# LINK PORT (clk_lnk)
set link [at_mean_arrival clk_lnk]
set link_inputs [get_ports {lnk_tx_ready lnk_rx_data[*] lnk_rx_sop lnk_rx_valid}]
set link_outputs [get_ports {lnk_tx_data[*] lnk_tx_sop lnk_tx_valid lnk_rx_ready}]
set_input_delay {*}$link -max 400 $link_inputs
set_input_delay {*}$link -min 0 $link_inputs
set_output_delay {*}$link -max 400 $link_outputs
set_output_delay {*}$link -min 0 $link_outputs

# FABRIC PORT (clk_fab)
set fabric [at_mean_arrival clk_fab]
set fabric_inputs [get_ports {fab_in_valid fab_in_type fab_in_sop fab_in_last fab_in_tag[*] fab_in_data[*] fab_out_ready}]
set fabric_outputs [get_ports {fab_in_ready fab_out_valid fab_out_type fab_out_tag[*] fab_out_last fab_out_data[*]}]
set_input_delay {*}$fabric -max 1000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 1000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# AGGREGATION PORT (clk_core)
set core [at_mean_arrival clk_core]
set aggregation_inputs [get_ports {agg_req_valid agg_req_addr[*]}]
set aggregation_outputs [get_ports {agg_rsp_valid agg_rsp_data[*] agg_ready}]
set_input_delay {*}$core -max 450 $aggregation_inputs
set_input_delay {*}$core -min 0 $aggregation_inputs
set_output_delay {*}$core -max 450 $aggregation_outputs
set_output_delay {*}$core -min 0 $aggregation_outputs

# TEST PORT
# Each chain's pins are timed on the clock of its domain.
set test_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set_input_delay {*}$core -max 500 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_input_delay {*}$fabric -max 500 [get_ports {scan_in[12] scan_in[13]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[12] scan_in[13]}]
set_input_delay {*}$link -max 500 [get_ports {scan_in[14] scan_in[15]}]
set_input_delay {*}$link -min 0 [get_ports {scan_in[14] scan_in[15]}]

set core_chains [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_output_delay {*}$core -max 500 $core_chains
set_output_delay {*}$core -min 0 $core_chains
set_output_delay {*}$fabric -max 500 [get_ports {scan_out[12] scan_out[13]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[12] scan_out[13]}]
set_output_delay {*}$link -max 500 [get_ports {scan_out[14] scan_out[15]}]
set_output_delay {*}$link -min 0 [get_ports {scan_out[14] scan_out[15]}]

# RESETS
# The reset pins are asynchronous and reach only the first stage of each reset
# synchronizer. The delay is bounded to one core period so that assertion and
# release land within a cycle, and the hold check is dropped because the pin
# has no timing relation to the clock that samples it.
set reset_pins [get_ports {rst_core_n rst_fab_n rst_lnk_n}]
set_input_delay {*}$core -max 500 [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]
set_input_delay {*}$fabric -max 500 [get_ports rst_fab_n]
set_input_delay {*}$fabric -min 0 [get_ports rst_fab_n]
set_input_delay {*}$link -max 500 [get_ports rst_lnk_n]
set_input_delay {*}$link -min 0 [get_ports rst_lnk_n]
set_max_delay 1000 -ignore_clock_latency -from $reset_pins
# In shift the same pins are tester inputs with a hold check (the shift
# constraints). The layout flow repairs in this mode alone, so it sets
# ::flow_reset_hold and keeps the check here, to repair it for shift
# (run full-6: -3.9 ps at FF in shift, rst_fab_n).
if {![info exists ::flow_reset_hold] || !$::flow_reset_hold} {
  set_false_path -hold -from $reset_pins
}

# LINK FIFO CROSSINGS
# clk_lnk is asynchronous to clk_core. Inside the two link FIFOs the Gray
# pointers, the packet count and the flush handshake cross only into the first
# stage of a synchronizer, and the receive FIFO's start-of-packet column is read
# only behind the synchronized write pointer. Each crossing is bounded to one
# period, which also bounds the skew between the bits of a Gray word, and has
# no hold check because the two clocks keep no phase.
set core_first_stages [get_pins {
  u_tx_fifo.u_rd_request_sync.stage?0?*/D
  u_tx_fifo.u_rd_ack_sync.stage?0?*/D
  u_tx_fifo.u_released_sync.stage?0?*/D
  u_rx_fifo.u_wr_request_sync.stage?0?*/D
  u_rx_fifo.u_wr_ack_sync.stage?0?*/D
  u_rx_fifo.g_receive.u_pointer_sync.stage?0?*/D
}]
set link_first_stages [get_pins {
  u_tx_fifo.u_wr_request_sync.stage?0?*/D
  u_tx_fifo.u_wr_ack_sync.stage?0?*/D
  u_tx_fifo.g_transmit.u_packet_sync.stage?0?*/D
  u_rx_fifo.u_rd_request_sync.stage?0?*/D
  u_rx_fifo.u_rd_ack_sync.stage?0?*/D
  u_rx_fifo.u_released_sync.stage?0?*/D
}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_lnk] -to $core_first_stages
set_false_path -hold -from [get_clocks clk_lnk] -to $core_first_stages
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to $link_first_stages
set_false_path -hold -from [get_clocks clk_core] -to $link_first_stages

set start_column [get_cells {u_rx_fifo.g_receive.sop_column*}]
set start_sample [get_pins {u_rx_fifo.g_receive.sop_prefetched*/D}]
# The start column is written on clk_lnk and read on clk_core behind the
# synchronized write pointer, so it gets the same bound and no hold check.
set_max_delay 1000 -ignore_clock_latency -from $start_column -to $start_sample
# Asynchronous capture, as above.
set_false_path -hold -from $start_column -to $start_sample
