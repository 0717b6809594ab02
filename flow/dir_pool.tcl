# floorplan
set outline_script outline_partition.tcl
set block_lefs {}
set block_libs {}
set core_margin 1.08
set macro_halo 2.0
set macro_channel 10.0
set macro_grid {0.054 0.048}
set macro_orientations {MY R0 MY R0}
set facing_pairs 1
set target_utilization 0.52
set utilization_tolerance 0.02
set placement_growth 1.06
set min_strip_height 10.0
set frozen_core_height 134.73

# pins by interface, west to east along the port edge
set pin_groups {
  request top {req_valid req_port req_data*}
  response top {rsp_valid rsp_port rsp_data* vrsp_valid* vrsp_port* vrsp_data*}
  operation top {pq0_valid pq0_bank* pq0_data* pq1_valid pq1_bank* pq1_data*}
  clock top {clk rst_n pool_hold init_done}
  message top {pr_valid* pr_data* rcl_valid* rcl_data*}
  snoop top {snp_valid snp_data* snp_credit ack_valid ack_data*}
  scan top {scan_en scan_in* scan_out*}
}
set pin_layer M5
set pin_hor_layer M4
set pin_edge_margin 2.0

# power grid
set supply_pin_layer M6
set core_straps {
  M5 0.12 0.072 2.7 0.3
  M6 0.288 0.096 5.4 0.513
}
set core_connects {
  M2 M5 -
  M5 M6 -
}
set macro_connects {M4 M5 -}
set bump_pitch {}

# scan
set plain_flops {}
set max_chain_length 500
set scan_out_buffer BUFx2_ASAP7_75t_L

# placement
set placement_density 0.62
set signal_layers {M2 M6}
set clock_layers {M4 M6}
set setup_margin 0
set upper_layer_rc {}

# power estimate: the macros' power, and where the grid is fed
set macro_power {u_sram* 0.0025}
set ir_sources {-source_type STRAPS}

# clock tree: the SRAMs hang on the register tree, built on the first flavor's buffers
set partitions {}
set sram_masters {fakeram_256x64}
set sram_clock_pin clk
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set port_buffer BUFx4_ASAP7_75t_R
set sram_leaf_buffer BUFx8_ASAP7_75t_L
set clock_cluster_size 24
set clock_cluster_diameter 20
set cts_setup_margin 20
set hold_margin 25

# routing: signals on M2 to M6 at the platform's adjustment
set routing_adjustment {M2-M6 0.25}
set route_setup_margin 10

# fill after routing in both flavors, whose implants must match their neighbours'
set fill_cells {}
foreach flavor {L R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
