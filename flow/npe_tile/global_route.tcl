# ==============================================================================
# global_route.tcl : tile routing resources before global routing
# ==============================================================================

# M6 and M7 hold no cell, SRAM or lane pins, so the detailed router needs no
# reserve there for pin access. With the platform's 0.25 on every layer, M6
# overflowed by one track in 18 gcells over the FIFO band (tile-11), where the
# line ring's buses run along the band at 16% mean use.
# At 0.10, tile-22's global route ended with an overflow of 2 on M6, at x 345
# to 353 um beside u_evf2, where the staging units stand.
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.10
