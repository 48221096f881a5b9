# ==============================================================================
# clocks.sdc : core_clk and lane clocks of the short-tree case
# ==============================================================================

create_clock -name core_clk -period 1000 [get_ports core_clk]
for {set lane 0} {$lane < 8} {incr lane} {
  create_clock -name pe_clk$lane -period 1000 [get_ports "pe_clk\[$lane\]"]
}
