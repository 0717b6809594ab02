# times in ps, capacitances in fF
source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ports: the top's channel registers drive and load them; timing views are written without the drivers
if {![info exists ::port_drivers] || $::port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# on-chip variation; the SRAMs have a typical view only
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

set outside [at_mean_arrival clk]

# synchronized reset and strap from the top
set_input_delay {*}$outside -max 575 [get_ports {rst_n bank_id*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n bank_id*}]

# request, response, schedule and snoop channels through the channel registers beside the bank
set channel_inputs [get_ports {req_valid req_port req_data* rsp_credit snp_credit ack_valid ack_data*}]
set_input_delay {*}$outside -max 450 $channel_inputs
set_input_delay {*}$outside -min 0 $channel_inputs
set channel_outputs [get_ports {rsp_valid rsp_late rsp_port rsp_data* vhit_valid vhit_port sched_free sched_stop init_done snp_valid snp_data* mh_valid mh_data*}]
set_output_delay {*}$outside -max 425 $channel_outputs
set_output_delay {*}$outside -min 0 $channel_outputs

# pool port, reaching the pool relay at the far end of the spine
set pool_inputs [get_ports {pq_credit pr_valid pr_data*}]
set_input_delay {*}$outside -max 625 $pool_inputs
set_input_delay {*}$outside -min 0 $pool_inputs
set pool_outputs [get_ports {pq_valid pq_data* rcl_valid rcl_data*}]
set_output_delay {*}$outside -max 800 $pool_outputs
set_output_delay {*}$outside -min 0 $pool_outputs

# scan
set_input_delay {*}$outside -max 4000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
