# ==============================================================================
# port_spef.tcl : SPEF with a lumped load on each named port
# ==============================================================================

# tclsh port_spef.tcl OUT DESIGN PORT... writes 1 fF on each port's net, so
# that the small case designs carry parasitics like the real ones
lassign $argv out design
set ports [lrange $argv 2 end]

set channel [open $out w]
puts $channel "*SPEF \"IEEE 1481-1998\"
*DESIGN \"$design\"
*DATE \"\"
*VENDOR \"\"
*PROGRAM \"port_spef.tcl\"
*VERSION \"1\"
*DESIGN_FLOW \"NAME_SCOPE LOCAL\"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER \[\]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY
"
foreach port $ports {
  puts $channel "*D_NET $port 1.0\n*CONN\n*P $port I\n*CAP\n1 $port 1.0\n*END\n"
}
close $channel
