# ==============================================================================
# cts_setup.tcl : tile clock pins held out of the tree builder
# ==============================================================================

source $::env(PROJECT_FLOW)/scripts/cts_setup.tcl

# The tree builder puts SRAMs and partitions on one macro tree, which clocks
# them apart from the registers. The SRAM clocks are hung on the register
# tree afterwards, and each pe_clk gets its own padded branches to its lane
# and to its FIFO macro's read clock, so all of them come off now.
set ::tile_held_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  switch -glob -- $master {
    fakeram_*           { set pins {clk} }
    fakeregfile_*       { set pins {wclk rclk} }
    npe_lane            { set pins {pe_clk} }
    default             { continue }
  }
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if { $net == "NULL" } {
      utl::error FLW 950 "cts_setup: [$inst getName]/$pin is unconnected"
    }
    lappend ::tile_held_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 951 "cts_setup: [llength $::tile_held_pins] macro clock pins held out of the tree"

source $::env(PROJECT_FLOW)/npe_tile/clock_trunk.tcl
