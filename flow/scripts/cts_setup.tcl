# ==============================================================================
# cts_setup.tcl : clock wire model ahead of the tree
# ==============================================================================

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 and M5, which have about 19. The tree builder sizes its buffers for
# the wires it will really get.
set_wire_rc -clock -layer M5
