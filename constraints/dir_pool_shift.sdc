# times in ps, capacitances in fF
source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ports: the top's registers drive and load them; timing views are written without the drivers
if {![info exists ::port_drivers] || $::port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# on-chip variation; the SRAMs have a typical view only
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

set outside [at_mean_arrival clk]

# synchronized reset from the top
set_input_delay {*}$outside -max 575 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# configuration writes, snoops and acknowledgments through the channel registers beside the pool
set channel_inputs [get_ports {req_valid req_port req_data* snp_credit ack_valid ack_data*}]
set_input_delay {*}$outside -max 350 $channel_inputs
set_input_delay {*}$outside -min 0 $channel_inputs
set channel_outputs [get_ports {rsp_valid rsp_port rsp_data* snp_valid snp_data* pool_hold init_done}]
set_output_delay {*}$outside -max 275 $channel_outputs
set_output_delay {*}$outside -min 0 $channel_outputs

# pool relay beside the pool: recall answers in and messages to the banks out, one register each way
set_input_delay {*}$outside -max 600 [get_ports {rcl_valid* rcl_data*}]
set_input_delay {*}$outside -min 0 [get_ports {rcl_valid* rcl_data*}]
set_output_delay {*}$outside -max 425 [get_ports {pr_valid* pr_data*}]
set_output_delay {*}$outside -min 0 [get_ports {pr_valid* pr_data*}]

# operation lanes, chosen by the relay among its bank buffers behind its registers
set lane_inputs [get_ports {pq0_valid pq0_bank* pq0_data* pq1_valid pq1_bank* pq1_data*}]
set_input_delay {*}$outside -max 975 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs

# vector-mode hit responses, straight into the response merge beside the pool
set_output_delay {*}$outside -max 875 [get_ports {vrsp_valid* vrsp_port* vrsp_data*}]
set_output_delay {*}$outside -min 0 [get_ports {vrsp_valid* vrsp_port* vrsp_data*}]

# scan
set_input_delay {*}$outside -max 4000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
