# ==============================================================================
# pins.tcl : tile pins by edge, lane pins under their lanes
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr { double([$die xMax]) / $dbu }]
set die_height [expr { double([$die yMax]) / $dbu }]

proc tile_ports { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] && [$bterm getSigType] == "SIGNAL" } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# North and south pins on M3 tracks, west pins on M4 tracks
proc tile_pin { name edge position } {
  set block [ord::get_db_block]
  set die_height [expr { double([[$block getDieArea] yMax]) / [$block getDbUnitsPerMicron] }]
  switch $edge {
    west {
      set y [expr { 0.012 + 0.048 * round(($position - 0.012) / 0.048) }]
      place_pin -pin_name $name -layer M4 -location [list 0.135 $y] \
        -pin_size {0.270 0.024} -force_to_die_boundary
    }
    north {
      set x [expr { 0.009 + 0.036 * round(($position - 0.009) / 0.036) }]
      place_pin -pin_name $name -layer M3 -location [list $x [expr { $die_height - 0.135 }]] \
        -pin_size {0.018 0.270} -force_to_die_boundary
    }
    south {
      set x [expr { 0.009 + 0.036 * round(($position - 0.009) / 0.036) }]
      place_pin -pin_name $name -layer M3 -location [list $x 0.135] \
        -pin_size {0.018 0.270} -force_to_die_boundary
    }
  }
}

proc tile_pin_row { names edge start pitch } {
  set position $start
  foreach name $names {
    tile_pin $name $edge $position
    set position [expr { $position + $pitch }]
  }
  return $position
}

set lanes {}
for { set i 0 } { $i < 8 } { incr i } {
  lappend lanes [$block findInst u_lane$i]
}
set engine_east [expr { double([[[lindex $lanes 0] getBBox] xMin]) / $dbu }]

# ------------------------------------------------------------------------------
# West edge: receive and transmit link
# ------------------------------------------------------------------------------

# Each forwarded clock sits in the middle of its data, so its branch to the
# capture or launch flops is as long as theirs.
set rx_data [tile_ports rx_data*]
set tx_data [tile_ports tx_data*]
set receive  [concat [lrange $rx_data 0 19] rx_clk [lrange $rx_data 20 39] rx_valid rx_credit]
set transmit [concat [lrange $tx_data 0 19] tx_clk [lrange $tx_data 20 39] tx_valid tx_credit]

set pitch 1.08
set next [tile_pin_row $receive west 12.0 $pitch]
tile_pin rst_rx_n west [expr { $next + 2 * $pitch }]
tile_pin_row $transmit west [expr { $next + 6 * $pitch }] $pitch

# ------------------------------------------------------------------------------
# North edge: core_clk in the middle of the tile, where its trunk divides
# ------------------------------------------------------------------------------

# The trunk runs from the pin both ways along the band, so a pin in the
# middle halves its longest run. At the engine's east end (x = 171 um) the
# far east taps came 630 um of spine and up to 660 ps after the pin on
# tile-19's placement (scratch sessions of the tree step alone), past the
# 650 ps window.
set north [concat rst_core_n core_clk scan_en \
  [tile_ports {scan_in\[1[6-9]\]}] [tile_ports {scan_in\[2[01]\]}] \
  [tile_ports {scan_out\[1[6-9]\]}] [tile_ports {scan_out\[2[01]\]}]]
set die_middle [expr { double([[$block getDieArea] xMax] + [[$block getDieArea] xMin]) / 2.0 / $dbu }]
tile_pin_row $north north [expr { $die_middle - 0.576 }] 0.576

# ------------------------------------------------------------------------------
# South edge: register port under the engine, ref_clk beside the first lane
# ------------------------------------------------------------------------------

set register [concat reg_req reg_we [tile_ports reg_addr*] [tile_ports reg_wdata*] reg_ack [tile_ports reg_rdata*]]
tile_pin_row $register south 16.0 0.72
tile_pin_row {rst_ref_n ref_clk} south [expr { $engine_east - 6.0 }] 2.0

# Each lane's own ports leave straight below the matching pin of the lane.
set lane_ports {
  pe_clk          pe_clk          1
  rst_pe_n        rst_pe_n        1
  pmc_clk_en      pmc_clk_en      1
  pmc_rail_sel    pmc_rail_sel    2
  pmc_freq_sel    pmc_freq_sel    2
  scan_in         scan_in         2
  scan_out        scan_out        2
}
for { set i 0 } { $i < 8 } { incr i } {
  set lane [lindex $lanes $i]
  set lane_x [expr { double([[$lane getBBox] xMin]) / $dbu }]
  foreach iterm [$lane getITerms] {
    set pin [[$iterm getMTerm] getName]
    foreach {prefix port width} $lane_ports {
      if { $pin != $prefix && ![string match "${prefix}\\\[*" $pin] } {
        continue
      }
      set bit 0
      regexp {\[(\d+)\]} $pin -> bit
      set tile_bit [expr { $width * $i + $bit }]
      set box [[$iterm getMTerm] getBBox]
      set x [expr { $lane_x + double([$box xMin] + [$box xMax]) / 2 / $dbu }]
      tile_pin "${port}\[$tile_bit\]" south $x
    }
  }
}

# ------------------------------------------------------------------------------
# Every signal port placed
# ------------------------------------------------------------------------------

set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "SIGNAL" && [$bterm getFirstPinPlacementStatus] == "NONE" } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 950 "tile pins: no place for [join $unplaced { }]"
}
