# clocks of the 1 GHz grade, in ps
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 40 [get_clocks {clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk apb_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk apb_clk}]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The banks have a typical view only, so their own delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Scan is idle in functional mode, so scan_en is held low here and the
# shift paths are timed in the shift mode alone.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads, in fF
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk apb_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival apb_clk]

# enqueue, north edge
set enqueue_in [get_ports {enq_valid enq_addr[*] enq_data[*] enq_mask[*] enq_ckpt[*] enq_runahead}]
set_input_delay {*}$core -max 400 $enqueue_in
set_input_delay {*}$core -min 0 $enqueue_in
set_output_delay {*}$core -max 400 [get_ports enq_ready]
set_output_delay {*}$core -min 0 [get_ports enq_ready]

# load search and forwarding, south edge
set search_in [get_ports {ld_valid ld_line[*] ld_mask[*] ld_age[*]}]
set_input_delay {*}$core -max 448 $search_in
set_input_delay {*}$core -min 0 $search_in
set forward_out [get_ports {fwd_valid fwd_data[*] fwd_hit[*] fwd_replay}]
set_output_delay {*}$core -max 500 $forward_out
set_output_delay {*}$core -min 0 $forward_out

# drain to the L1 data cache, south edge
set_input_delay {*}$core -max 400 [get_ports drn_ready]
set_input_delay {*}$core -min 0 [get_ports drn_ready]
set drain_out [get_ports {drn_valid drn_line[*] drn_data[*] drn_mask[*]}]
set_output_delay {*}$core -max 400 $drain_out
set_output_delay {*}$core -min 0 $drain_out

# commit and recovery, west edge
set control_in [get_ports {cmt_valid cmt_ckpt[*] rcv_valid rcv_squash[*] rcv_cause[*]}]
set_input_delay {*}$core -max 544 $control_in
set_input_delay {*}$core -min 0 $control_in
set_output_delay {*}$core -max 544 [get_ports cmt_drained]
set_output_delay {*}$core -min 0 [get_ports cmt_drained]

# register port, west edge
set apb_in [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set_input_delay {*}$register -max 4000 $apb_in
set_input_delay {*}$register -min 0 $apb_in
set apb_out [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_output_delay {*}$register -max 4000 $apb_out
set_output_delay {*}$register -min 0 $apb_out

# scan, east edge: chains 0 to 15 on clk, chain 16 on apb_clk
set core_scan_in [get_ports {
    scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
}]
set core_scan_out [get_ports {
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]
}]
set_input_delay {*}$core -max 400 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 400 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$register -max 4000 [get_ports scan_in[16]]
set_input_delay {*}$register -min 0 [get_ports scan_in[16]]
set_output_delay {*}$register -max 4000 [get_ports scan_out[16]]
set_output_delay {*}$register -min 0 [get_ports scan_out[16]]

# Each reset goes only to its own two-flop synchronizer, so the path to it
# needs a bound of one core period but no budget and no hold check.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock apb_clk [get_ports apb_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
# the synchronizer settles what an asynchronous edge leaves, so hold does not apply
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# clk and apb_clk are unrelated. Control words, status, errors and counters
# cross by a request and acknowledge handshake, and from release 1.2 on
# FWD_OFF crosses as a level into a two-flop synchronizer, so each crossing
# path is bounded by one core period rather than timed against the other
# clock.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
# held data is stable while the far side samples it, so hold does not apply
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
