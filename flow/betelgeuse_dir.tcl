# floorplan
set outline_script outline_top.tcl
set partitions {dir_bank dir_pool}
set block_lefs {}
set block_libs {}
foreach partition $partitions {
  lappend block_lefs $::env(BUILD)/$partition/views/$partition.lef
}

# the slow views, unless the stage loads every corner itself
if {![info exists ::env(CORNERS)]} {
  foreach partition $partitions {
    lappend block_libs $::env(BUILD)/$partition/views/${partition}_SS.lib
  }
}
set core_margin 2.16
set macro_halo 1.08
set macro_grid {0.432 0.27}
set macro_orientations {MX MX R0 R0 R0}
set facing_pairs 0
set partition_channel 11.5
set max_channel 12.0
set channels {u_pool u_bank2 u_bank2 u_bank3 u_bank0 u_bank1}
set target_utilization 0.30
set utilization_tolerance 0.05
set placement_growth 1.04
# lower bound of the spine: its wires need about 26 um (1,122 nets across x 125 um at 77 % of the
# 56.7 free tracks per um of M2, M4 and M6), and the cells of its west end about 50 um at the density
# of the densest square that routed; at 45 um a pool budget was missed, at 40 um the route stalled
set min_spine_height 50.0
set channel_register_depth 4.32
set hint_box_width 40.0
set hint_box_height 12.0
set south_register_depth 20.0

# pins by interface: west, south in the channel next to the pool, notch. The scan pins stand on the
# west edge below the request pins: with them, the 270 pins in the 9.3 um between the pool and
# bank 2 overflowed the vertical layers above the port registers.
set pin_groups {
  scan left {scan_en scan_in* scan_out*}
  request left {req0_* req1_*}
  response left {rsp0_* rsp1_*}
  clock left {clk rst_n}
  snoop bottom {snp_*}
  acknowledgment bottom {ack_*}
  hint notch {mh_*}
}
set pin_layer {M3 M5 M7}
set pin_hor_layer {M4 M6}
set pin_edge_margin 2.0
set notch_pin_pitch 0.192

# power grid: the partitions' M6 pins meet the M7 straps, bumps feed M9. M8 and M9 carry nothing
# else, so their straps stand at the widest that the kit allows, a pair every 6.25 um, and each
# 16 um bump pad then covers three straps of its net (at 25 um it covered one, and the drop at
# sign-off was 2.61 %). The M9 straps start 3.75 um into the core, so that bump columns of both
# rails fall over the west arm.
set supply_pin_layer M9
set core_straps {
  M5 0.12 0.072 2.7 0.3
  M6 0.288 0.096 5.4 0.513
  M7 0.544 0.512 5.4 2.0
  M8 2.0 1.125 6.25 6.25
  M9 2.0 1.125 6.25 3.75
}
set core_connects {
  M2 M5 -
  M5 M6 -
  M6 M7 0.078
  M7 M8 -
  M8 M9 0.114
}
set macro_connects {M6 M7 0.078}
set bump_pitch 50.0
set bump_pad 16.0
set supply_volts 0.63

# scan: the reset synchronizer and the distribution stages behind it are cleared asynchronously,
# which no scan flop of the kit can do, so they stay plain and off the chains
set plain_flops {u_reset.*}
set max_chain_length 500
set scan_out_buffer BUFx2_ASAP7_75t_L

# placement
set placement_density 0.55

# the asynchronous reset's 16 flops stand beside the units they reset, up to 160 um from the west
# pin: a leaf buffer for each group within 50 um in x and a trunk from the pin, fixed before repair
set reset_tree {rst_n BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L 50.0}
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set setup_margin 0
# M8 and M9 at 0.02 ohm/um, over twice the extraction rules' value, bring the drop estimate
# within 0.2 points of sign-off's (runs/top_signoff.rst); no signal runs on them
set upper_layer_rc {M8 0.02 M9 0.02}

# power estimate: each partition at the power of its own sign-off run, and the grid fed at the bumps
set macro_power {u_bank* 0.0307 u_pool 0.0237}
set ir_sources {-vsrc $results/bumps_$net.vsrc}

# clock tree: the partitions' clock pins are sinks with the insertion delay of their views
set sram_masters {}
set sram_clock_pin clk
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set port_buffer BUFx4_ASAP7_75t_R
set sram_leaf_buffer BUFx8_ASAP7_75t_L
set clock_cluster_size 24
set clock_cluster_diameter 20
set cts_setup_margin 20
set hold_margin 25
# shift hops between neighbouring scan flops: 7,127 of 10,344 SI pins lay within 25 ps of hold at FF
# before the repair, and each took a hold buffer at the full margin
set scan_hold_margin 15

# partition clock pins after the tree: the delay buffers tried, and at most so many in a row
set partition_delay_buffers {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set partition_clock_rounds 6
source $::env(FLOW_DIR)/partition_clocks.tcl

# routing: M7 carries bank 1's channels over bank 0 as straight wires, which the detailed router
# packs nearly to every free track, so it keeps no reserve; the lower layers keep the platform's
set routing_adjustment {M2-M6 0.25 M7 0.0}
set route_setup_margin 10

# repairs after the tree hold the pins of these groups to their partitions' budgets: the pool's
# channel, relay, lane and vector pins and the banks' pool pins, whose budgets the flat layout came
# within 12 ps of, or missed, where the spine was lowered
set budget_groups {dir_bank {pool} dir_pool {channel relay lanes vector}}

# fill after routing in both flavors, whose implants must match their neighbours'
set fill_cells {}
foreach flavor {L R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
