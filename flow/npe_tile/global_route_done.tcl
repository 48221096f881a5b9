# ==============================================================================
# global_route_done.tcl : tile constraints restored after global routing
# ==============================================================================

unset_path_exceptions -hold -to [get_ports $::env(CTS_HOLD_SKIP_PORTS)]
unset_path_exceptions -setup -to [get_ports $::env(CTS_SETUP_SKIP_PORTS)]
