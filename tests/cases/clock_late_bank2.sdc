# the functional constraints with bank 2's clock root buffer held at 150 ps, some 125 ps over its
# routed delay, as if the top's tree reached bank 2's clock pin that much late
source constraints/betelgeuse_dir_func.sdc
foreach load [get_pins -of_objects [get_nets u_bank2/clk] -filter "direction==input"] {
  set buffer [get_cells -of_objects $load]
  set_assigned_delay -cell -from $load -to [get_pins -of_objects $buffer -filter "direction==output"] 150
}
