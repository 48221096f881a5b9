# ==============================================================================
# pdn.tcl : tile power grid, M7 straps as supply pins
# ==============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Rails and straps
# ------------------------------------------------------------------------------

# M5 straps feed the rails and cross over the SRAMs, M6 straps cross the lanes'
# M5 supply pins, and M7 straps carry the tile's supply pins.
define_pdn_grid -name tile -voltage_domains CORE -pins M7

add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# At an offset of 0.3 the VSS strap beside u_bank0 fell on the row ends at
# x 33.83, and pdngen dropped its 52 rail vias (PDN-0195)
add_pdn_stripe -grid tile -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.396
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
# M7 at half the pitch it had: at 10.8 um the FIFO macros dropped 15.5 mV
# (2.21%, VSS 2.30%) between the chip's M8 straps 40 um apart, and the cells
# beside them 8 to 9 mV (tile-19, signoff's ir check)
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4  -offset 2.0

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

# pdngen's default V6 array stands 34 nm apart, under the 45 nm the deck asks
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}

# ------------------------------------------------------------------------------
# Lanes and SRAMs
# ------------------------------------------------------------------------------

define_pdn_grid -name lanes -voltage_domains CORE -macro -cells npe_lane \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid lanes -layers {M5 M6}

# SRAM supply pins run on M4 under the tile's M5 straps.
define_pdn_grid -name srams -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram_256x128} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}

# An event FIFO is 8.36 um wide, so only one tile strap pair crossed it and
# carried all of its 12 mA (2.53% of drop in tile-14). Its own M5 straps
# replace the tile's over it, from 1 um in, clear of its signal pins.
define_pdn_grid -name fifos -voltage_domains CORE -macro \
  -cells fakeregfile_128x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid fifos -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 1.0
add_pdn_connect -grid fifos -layers {M4 M5}
add_pdn_connect -grid fifos -layers {M5 M6}
