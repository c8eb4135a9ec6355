source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 941 [get_ports clk]
create_clock -name cfg_clk -period 8000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

# boundary conditions
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the memory macro has only a typical view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

set core [at_mean_arrival clk]
set register [at_mean_arrival cfg_clk]

# ingress ports
set ingress [get_ports {in?_valid in?_sop in?_eop in?_prio* in?_dest in?_data* in?_peer_ready}]
set_input_delay {*}$core -max 470 $ingress
set_input_delay {*}$core -min 0 $ingress
set ingress_credits [get_ports {in?_credit* in?_ready}]
set_output_delay {*}$core -max 375 $ingress_credits
set_output_delay {*}$core -min 0 $ingress_credits

# egress ports
set egress [get_ports {out?_valid out?_sop out?_eop out?_prio* out?_src* out?_data* out?_ready}]
set_output_delay {*}$core -max 425 $egress
set_output_delay {*}$core -min 0 $egress
set egress_credits [get_ports {out?_credit* out?_peer_ready}]
set_input_delay {*}$core -max 375 $egress_credits
set_input_delay {*}$core -min 0 $egress_credits

# register port
set register_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata* cfg_rst_n}]
set_input_delay {*}$register -max 3200 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set register_outputs [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$register -max 3200 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# scan ports, timed as ingress and egress
set scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max 470 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max 425 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
set_input_delay {*}$register -max 470 [get_ports {scan_in[8]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$register -max 425 [get_ports {scan_out[8]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[8]}]

# core reset
set_input_delay {*}$core -max 0 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Both resets are asynchronous and enter through synchronizers, so each gets a bound of one period of its own clock in place of a phase relation.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 8000 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# register bridge crossings
# The requester drives cfg_we, cfg_addr and cfg_wdata at least one cfg_clk cycle before it raises cfg_req and holds all four until it sees the acknowledge, as the interface's register handshake requires. The core takes them only after cfg_req has passed its synchronizer, so each path must settle within one core period after its budget at the pin, and this bound holds only with that interval.
set_max_delay [expr {3200 + 941}] -ignore_clock_latency -from [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}] -to [get_clocks clk]
set_false_path -hold -from [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}] -to [get_clocks clk]
# The acknowledge enters cfg_clk through a synchronizer and the response is held until the acknowledge falls, so each path gets one core period.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
