run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
bank_m5_5p4_growth_1p04,dir_bank,place,72.7,0.0,16.5,,,5273.9,partition_supply_grid.rst
bank_m5_2p7_growth_1p04,dir_bank,place,63.9,0.0,16.3,,,5281.1,partition_supply_grid.rst
bank_m5_2p7_growth_1p08,dir_bank,place,75.3,0.0,17.2,,,5266.7,placement_growth.rst
bank_chains_10,dir_bank,scan_stitch,,,,,,,scan_chain_count.rst
pool_m5_5p4_growth_1p04,dir_pool,place,59.2,0.0,46.3,,,4763.4,partition_supply_grid.rst
pool_m5_2p7_growth_1p06,dir_pool,place,67.1,0.0,42.4,,,,placement_growth.rst
top_chains_8,betelgeuse_dir,scan_stitch,,,,,,,scan_chain_count.rst
top_regions_every_unit,betelgeuse_dir,scan_stitch,,,,,,,top_unit_regions.rst
top_m8_m9_50um,betelgeuse_dir,place,93.4,0.0,46.4,,,4520.5,top_supply_grid.rst
top_real_abstracts_m5_5p4,betelgeuse_dir,place,112.3,0.0,47.1,,,4064.2,top_supply_grid.rst
top_regions_group_lost,betelgeuse_dir,place,65.4,0.0,47.4,,,4102.3,top_unit_regions.rst
top_regions_channel_registers,betelgeuse_dir,place,74.2,0.0,47.3,,,4201.5,top_unit_regions.rst
top_regions_with_hint,betelgeuse_dir,place,38.4,0.0,47.3,,,4332.5,top_unit_regions.rst
layout_check_bad_case,dir_bank,layout_check,,,,,,,layout_check_case.rst
top_next_rtl_m7_10p8,betelgeuse_dir,place,40.1,0.0,44.0,,,4759.3,top_supply_grid.rst
top_m7_5p4_m8_m9_2p0,betelgeuse_dir,place,25.0,0.0,44.7,,,4904.6,top_supply_grid.rst
bank_chains_14,dir_bank,place,63.1,0.0,21.1,,,5692.3,scan_chain_count.rst
pool_chains_12,dir_pool,place,55.9,0.0,46.0,,,4717.0,scan_chain_count.rst
top_next_rtl_six_fences,betelgeuse_dir,place,-236.7,-3412.4,47.2,,,4669.3,top_unit_regions.rst
top_south_port_fence,betelgeuse_dir,place,-247.9,-2401.6,47.4,,,4713.8,top_unit_regions.rst
bank_chains_14_next_rtl,dir_bank,place,85.6,0.0,18.3,,,5252.1,placement_growth.rst
stage_check_faults,dir_pool,place,,,,,,,stage_checks.rst
pool_sram_shared_leaf,dir_pool,cts,26.8,0.0,15.0,,,,sram_clock_leaf.rst
pool_sram_own_leaf,dir_pool,cts,35.5,0.0,15.0,,,,sram_clock_leaf.rst
bank_signoff_first,dir_bank,signoff,75.4,,-29.6,0,0,5448.4,scan_enable_shift.rst
bank_signoff_shift_hold,dir_bank,signoff,70.6,,13.5,0,0,4038.5,partition_signoff.rst
top_spine_30,betelgeuse_dir,global_route,-416.3,-5762.7,15.0,167783,,,top_spine_routing.rst
top_spine_75,betelgeuse_dir,global_route,-351.4,-5778.2,14.9,13703,,,top_spine_routing.rst
top_spine_75_m7_open,betelgeuse_dir,detailed_route,-414.6,-6239.8,15.0,0,2979,,top_spine_routing.rst
top_spine_75_spread,betelgeuse_dir,detailed_route,,,,0,50180,,top_spine_routing.rst
top_spine_100,betelgeuse_dir,detailed_route,-299.0,-5579.8,22.6,0,114,,top_spine_routing.rst
top_notch_pins_0p05_inside,betelgeuse_dir,detailed_route,,,,0,57,,top_spine_routing.rst
top_notch_pins_0p1_inside,betelgeuse_dir,global_route,,,,39,,,top_spine_routing.rst
top_spine_100_repair,betelgeuse_dir,global_route,-288.0,-5098.6,23.1,5460,,,top_spine_routing.rst
pool_signoff,dir_pool,signoff,17.8,,21.8,0,0,5038.3,partition_signoff.rst
top_scan_ports_bounded,betelgeuse_dir,detailed_route,94.4,0.0,25.0,0,114,4859.6,top_spine_routing.rst
placement_c9bc198_bank,dir_bank,place,67.6,0.0,20.6,,,3790.4,placement_all_levels.rst
placement_c9bc198_pool,dir_pool,place,71.5,0.0,45.6,,,4702.7,placement_all_levels.rst
placement_c9bc198_top,betelgeuse_dir,place,68.4,0.0,41.6,,,4788.4,placement_all_levels.rst
top_notch_pins_inside,betelgeuse_dir,detailed_route,115.3,0.0,20.2,0,0,4725.9,top_spine_routing.rst
top_arm_row_strip,betelgeuse_dir,global_route,,,,,,,top_spine_routing.rst
top_arm_row_strip_closed,betelgeuse_dir,detailed_route,,,,0,1718,,top_spine_routing.rst
top_bank1_band,betelgeuse_dir,cts,111.1,0.0,21.9,,,,top_bank1_clock.rst
top_m9_from_3p75,betelgeuse_dir,place,132.7,0.0,46.3,,,4701.9,top_bump_columns.rst
top_routed_51d0e5b,betelgeuse_dir,detailed_route,104.3,0.0,17.3,0,0,4701.9,top_signoff.rst
top_flat_timing,betelgeuse_dir,flat_timing,48.6,,15.2,,,,flat_timing.rst
flat_timing_bad_case,betelgeuse_dir,flat_timing,-916.4,,15.2,,,,flat_timing.rst
top_grid_25_estimate,betelgeuse_dir,place,114.3,0.0,38.4,,,4669.2,top_upper_grid.rst
top_grid_12p5_estimate,betelgeuse_dir,place,132.6,0.0,39.2,,,4665.7,top_upper_grid.rst
top_grid_6p25_estimate,betelgeuse_dir,place,121.4,0.0,43.3,,,4682.0,top_upper_grid.rst
top_c2d915d_scan_south,betelgeuse_dir,detailed_route,,,,76,38,,top_crossbar_layout.rst
top_c2d915d_scan_under_pool,betelgeuse_dir,global_route,,,,2514,,,top_crossbar_layout.rst
top_c2d915d_scan_west,betelgeuse_dir,detailed_route,30.5,0.0,23.1,3,0,4682.0,top_crossbar_layout.rst
top_flat_timing_8904bdb,betelgeuse_dir,flat_timing,48.6,,20.6,,,,top_crossbar_layout.rst
scan_shift_8904bdb,betelgeuse_dir,scan_shift,,,,,,,layout_checks.rst
clock_report_8904bdb,betelgeuse_dir,clock_report,,,,,,,layout_checks.rst
mutants_after_corners_bank,dir_bank,mutants,,,,,,,mutant_survivors.rst
mutants_after_corners_pool,dir_pool,mutants,,,,,,,mutant_survivors.rst
signoff_327f935_bank,dir_bank,signoff,70.6,0.0,13.5,,0,4038.5,whole_signoff.rst
signoff_327f935_pool,dir_pool,signoff,17.8,0.0,21.8,,0,5038.3,whole_signoff.rst
signoff_4cf84b3_top,betelgeuse_dir,signoff,135.6,0.0,21.5,,0,5780.6,whole_signoff.rst
rebudget_trial_margin40_bank,dir_bank,route,48.8,0.0,18.6,,,,rebudget.rst
rebudget_trial_margin40_pool,dir_pool,route,35.7,0.0,21.2,,,,rebudget.rst
rebudget_trial_margin40_top,betelgeuse_dir,route,70.2,0.0,20.5,,,,rebudget.rst
top_clock_balance_9ac64fa,betelgeuse_dir,route,72.2,0.0,20.5,,,,top_clock_balance.rst
signoff_2b787e7_bank,dir_bank,signoff,74.6,0.0,19.3,,0,4016.8,whole_signoff.rst
signoff_2b787e7_pool,dir_pool,signoff,27.9,0.0,19.9,,0,5007.1,whole_signoff.rst
signoff_2b787e7_top,betelgeuse_dir,signoff,105.2,0.0,20.0,,0,5605.9,whole_signoff.rst
signoff_642bff0_bank,dir_bank,signoff,74.6,0.0,19.3,,0,4016.8,whole_signoff.rst
signoff_642bff0_pool,dir_pool,signoff,27.9,0.0,19.9,,0,5007.1,whole_signoff.rst
signoff_642bff0_top,betelgeuse_dir,signoff,90.0,0.0,16.4,,0,5835.0,whole_signoff.rst
signoff_d241c2b_bank,dir_bank,signoff,74.6,0.0,19.3,,0,4016.8,whole_signoff.rst
signoff_d241c2b_pool,dir_pool,signoff,27.9,0.0,19.9,,0,5007.1,whole_signoff.rst
signoff_d241c2b_top,betelgeuse_dir,signoff,121.9,0.0,14.2,,0,7566.0,whole_signoff.rst
trial_5301d86_top,betelgeuse_dir,finish,107.2,0.0,15.0,,,,relay_backlog.rst
spine_83p16_r11flow,betelgeuse_dir,finish,97.8,0.0,9.1,0,0,,top_spine_area.rst
spine_83p16_reset,betelgeuse_dir,finish,133.2,0.0,15.6,0,0,,top_spine_area.rst
spine_83p16_reset_scanhold,betelgeuse_dir,finish,131.9,0.0,12.3,0,0,,top_spine_area.rst
spine_58p05_reset_scanhold,betelgeuse_dir,finish,74.9,0.0,13.6,0,0,,top_spine_area.rst
spine_50p22_r11flow,betelgeuse_dir,finish,52.5,0.0,11.9,0,0,,top_spine_area.rst
spine_50p22_reset_scanhold,betelgeuse_dir,finish,66.9,0.0,10.0,0,0,,top_spine_area.rst
spine_45p09_reset_scanhold,betelgeuse_dir,finish,32.0,0.0,10.0,0,0,,top_spine_area.rst
spine_58p05_prfence,betelgeuse_dir,finish,56.4,0.0,12.4,0,0,,top_spine_area.rst
spine_50p22_prfence,betelgeuse_dir,finish,72.7,0.0,12.7,0,0,,top_spine_area.rst
spine_50p22_budgets_nochannel,betelgeuse_dir,finish,43.6,0.0,12.1,0,0,,top_spine_area.rst
spine_50p22_every_change,betelgeuse_dir,finish,76.3,0.0,11.1,0,0,,top_spine_area.rst
spine_45p09_every_change,betelgeuse_dir,finish,55.2,0.0,8.5,0,0,,top_spine_area.rst
spine_75p06_r11flow,betelgeuse_dir,route,17.9,0.0,6.6,0,0,,top_spine_area.rst
spine_67p23_r11flow,betelgeuse_dir,route,142.1,0.0,17.1,0,0,,top_spine_area.rst
spine_58p05_r11flow,betelgeuse_dir,route,114.1,0.0,11.9,0,0,,top_spine_area.rst
spine_40p23_r11flow,betelgeuse_dir,route,46.8,0.0,13.8,0,0,,top_spine_area.rst
spine_40p23_reset_scanhold,betelgeuse_dir,route,,,,0,145,,top_spine_area.rst
signoff_9bd1083_bank,dir_bank,signoff,74.6,0.0,19.3,,0,4016.8,whole_signoff.rst
signoff_9bd1083_pool,dir_pool,signoff,27.9,0.0,19.9,,0,5007.1,whole_signoff.rst
signoff_9bd1083_top,betelgeuse_dir,signoff,93.2,0.0,10.5,,0,7216.0,whole_signoff.rst
eco_bank_ao21_and3,dir_bank,eco_repair,-3.8,,69.7,,,,eco_bank.rst
eco_bank_ao32,dir_bank,eco_repair,77.2,,71.0,,,,eco_bank.rst
eco_bank_trial,dir_bank_eco,signoff,75.2,0.0,19.4,,0,4017.2,eco_bank.rst
signoff_cab7e8d_bank,dir_bank,signoff,74.6,0.0,19.3,,0,4016.8,whole_signoff.rst
signoff_cab7e8d_pool,dir_pool,signoff,27.9,0.0,19.9,,0,5007.1,whole_signoff.rst
signoff_cab7e8d_top,betelgeuse_dir,signoff,93.2,0.0,10.5,,0,7216.0,whole_signoff.rst
signoff_cab7e8d_bank_eco,dir_bank_eco,signoff,75.2,0.0,19.4,,0,4017.2,eco_bank.rst
signoff_cab7e8d_top_eco,betelgeuse_dir_eco,signoff,93.2,0.0,10.5,,0,7216.0,eco_bank.rst
signoff_a96f668_bank,dir_bank,signoff,74.6,0.0,19.3,,0,4016.8,whole_signoff.rst
signoff_a96f668_pool,dir_pool,signoff,27.9,0.0,19.9,,0,5007.1,whole_signoff.rst
signoff_a96f668_bank_eco,dir_bank_eco,signoff,75.5,0.0,19.0,,0,4018.1,eco_bank_2.rst
signoff_a96f668_top_eco,betelgeuse_dir_eco,signoff,93.2,0.0,10.5,,0,7216.0,eco_bank_2.rst
signoff_a96f668_top,betelgeuse_dir,signoff,93.2,0.0,10.5,,0,7216.0,whole_signoff.rst
signoff_60c15b0_bank,dir_bank,signoff,74.6,0.0,19.3,,0,4016.8,whole_signoff.rst
signoff_60c15b0_pool,dir_pool,signoff,27.9,0.0,19.9,,0,5007.1,whole_signoff.rst
signoff_60c15b0_top,betelgeuse_dir,signoff,93.2,0.0,10.5,,0,7216.0,whole_signoff.rst
signoff_60c15b0_bank_eco,dir_bank_eco,signoff,39.2,0.0,19.1,,0,4102.1,eco_bank_3.rst
signoff_52682e2_bank_eco,dir_bank_eco,signoff,39.2,0.0,19.1,,0,4102.1,eco_bank_3.rst
signoff_52682e2_top_eco,betelgeuse_dir_eco,signoff,93.2,0.0,10.5,,0,7216.0,eco_bank_3.rst
release_5f75c48_bank,dir_bank,release,74.6,0.0,19.3,,0,4016.8,whole_signoff.rst
release_5f75c48_pool,dir_pool,release,27.9,0.0,19.9,,0,5007.1,whole_signoff.rst
release_5f75c48_bank_eco,dir_bank_eco,release,39.2,0.0,19.1,,0,4102.1,eco_bank_3.rst
release_5f75c48_top,betelgeuse_dir,release,93.2,0.0,10.5,,0,7216.0,whole_signoff.rst
release_5f75c48_top_eco,betelgeuse_dir_eco,release,93.2,0.0,10.5,,0,7216.0,eco_bank_3.rst
view_slew_probe_34b3849,dir_bank_eco,probe,,,,,,,eco_bank_3.rst
signoff_a8a05b2_bank,dir_bank,signoff,74.6,0.0,19.3,,0,4016.8,whole_signoff.rst
signoff_a8a05b2_pool,dir_pool,signoff,27.9,0.0,19.9,,0,5007.1,whole_signoff.rst
signoff_a8a05b2_top,betelgeuse_dir,signoff,93.2,0.0,10.5,,0,7216.0,whole_signoff.rst
signoff_a8a05b2_bank_eco,dir_bank_eco,signoff,71.0,0.0,21.3,,0,4112.2,eco_bank_3.rst
signoff_a8a05b2_top_eco_fail,betelgeuse_dir_eco,signoff,93.2,0.0,10.5,,0,7216.0,whole_signoff.rst
signoff_1d9b0d8_bank_eco,dir_bank_eco,signoff,71.0,0.0,21.3,,0,4112.2,eco_bank_3.rst
signoff_1d9b0d8_top_eco_fail,betelgeuse_dir_eco,signoff,93.2,0.0,10.5,,0,7216.0,whole_signoff.rst
signoff_f9a3ab6_top_eco,betelgeuse_dir_eco,signoff,93.2,0.0,10.5,,0,7216.0,eco_bank_3.rst
release_f9a3ab6_bank,dir_bank,release,74.6,0.0,19.3,,0,4016.8,whole_signoff.rst
release_f9a3ab6_pool,dir_pool,release,27.9,0.0,19.9,,0,5007.1,whole_signoff.rst
release_f9a3ab6_bank_eco,dir_bank_eco,release,71.0,0.0,21.3,,0,4112.2,eco_bank_3.rst
release_f9a3ab6_top,betelgeuse_dir,release,93.2,0.0,10.5,,0,7216.0,whole_signoff.rst
release_9159b27_top_eco,betelgeuse_dir_eco,release,93.2,0.0,10.5,,0,7216.0,eco_bank_3.rst
