# ==============================================================================
# global_route.tcl : tile routing resources and repair scope
# ==============================================================================

# M6 and M7 hold no cell, SRAM or lane pins, so the detailed router needs no
# reserve there for pin access. With the platform's 0.25 on every layer, M6
# overflowed by one track in 18 gcells over the FIFO band (tile-11), where the
# line ring's buses run along the band at 16% mean use.
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

# ------------------------------------------------------------------------------
# Repair scope
# ------------------------------------------------------------------------------

# The line ring feeds about a thousand lane endpoints that miss by nearly the
# same amount, so repair works on all of them, not the worst fifth
set ::env(TNS_END_PERCENT) 100

# The transmit outputs stay out of repair as in the clock tree step
# (CTS_HOLD_SKIP_PORTS, CTS_SETUP_SKIP_PORTS); global_route_done.tcl lifts
# this again
set_false_path -hold -to [get_ports $::env(CTS_HOLD_SKIP_PORTS)]
set_false_path -setup -to [get_ports $::env(CTS_SETUP_SKIP_PORTS)]
