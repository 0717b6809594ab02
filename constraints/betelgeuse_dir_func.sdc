# times in ps, capacitances in fF
source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan shift is off in functional mode, so the scan multiplexers and clock-gate test pins hold
set_case_analysis 0 [get_ports scan_en]

# ports
if {![info exists ::port_drivers] || $::port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set outside [at_mean_arrival clk]

# west edge: request and response channels
set west_inputs [get_ports {req0_valid req0_data* req1_valid req1_data* rsp0_credit rsp1_credit}]
set_input_delay {*}$outside -max 500 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set west_outputs [get_ports {req0_credit req1_credit rsp0_valid rsp0_data* rsp1_valid rsp1_data*}]
set_output_delay {*}$outside -max 550 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# south edge: snoop and acknowledgment channels
set south_inputs [get_ports {snp_credit ack_valid ack_data*}]
set_input_delay {*}$outside -max 600 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set south_outputs [get_ports {snp_valid snp_data* ack_credit}]
set_output_delay {*}$outside -max 650 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# notch edge: miss hints to the memory controller's scheduler
set_output_delay {*}$outside -max 450 [get_ports {mh_valid mh_data*}]
set_output_delay {*}$outside -min 0 [get_ports {mh_valid mh_data*}]

# rst_n is asynchronous and clears the reset synchronizer, the spine stage and the reset copies, whose
# data inputs are still 0 when it rises, so it is bounded, not timed
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# scan, west edge, with the south edge's budgets
set_input_delay {*}$outside -max 600 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 650 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# The scan ports carry data only in mode shift, where the shift constraints time
# them at 10,000 ps. With scan_en held at 0 no flop captures scan_in, and nothing
# outside samples scan_out, so here they keep one shift period as their bound and
# keep their hold checks.
set_max_delay 10000 -from [get_ports scan_in*]
set_max_delay 10000 -to [get_ports scan_out*]
