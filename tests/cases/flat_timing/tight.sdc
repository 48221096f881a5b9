# ==============================================================================
# tight.sdc : lane clocks too fast for the case's flop-to-flop path
# ==============================================================================

# The case reads the short-tree netlists of the clock insertion case. Its
# 40 ps period leaves no room for the two inverters between the lane flops.
create_clock -name core_clk -period 1000 [get_ports core_clk]
for {set lane 0} {$lane < 8} {incr lane} {
  create_clock -name pe_clk$lane -period 40 [get_ports "pe_clk\[$lane\]"]
}
