# ==============================================================================
# global_route.tcl : tile routing resources before global routing
# ==============================================================================

# M6 and M7 hold no cell, SRAM or lane pins, so the detailed router needs no
# reserve there for pin access. With the platform's 0.25 on every layer, M6
# overflowed by one track in 18 gcells over the FIFO band (tile-11), where the
# line ring's buses run along the band at 16% mean use.
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
