# ==============================================================================
# link.sdc : link clocks and windows of the delayed-wire case
# ==============================================================================

create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name rx_clk   -period 1000 [get_ports rx_clk]
create_generated_clock -name tx_clk -source [get_ports core_clk] -divide_by 1 -invert \
  [get_ports tx_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set receive_ports [get_ports {rx_data* rx_valid rx_credit}]
set_input_delay -clock rx_clk -max 825 $receive_ports
set_input_delay -clock rx_clk -min 175 $receive_ports

set transmit_ports [get_ports {tx_data* tx_valid tx_credit}]
set_output_delay -clock tx_clk -max  325 $transmit_ports
set_output_delay -clock tx_clk -min -325 $transmit_ports
