# board, and the kit's fanout limit
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]

# margins
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl

# adc samples, I on the rising and Q on the falling edge
# The bus budgets are the board's, at the pins, so they count from the clock's edge at its pad and not from the
# registers' mean arrival.
set sample_ports [get_ports {adc_a_data[*] adc_b_data[*]}]
set sample_edge [list -clock $sample_clock]
set_input_delay -max 10.0 {*}$sample_edge $sample_ports
set_input_delay -min 0.0 {*}$sample_edge $sample_ports
set_input_delay -max 10.0 {*}$sample_edge -clock_fall -add_delay $sample_ports
set_input_delay -min 0.0 {*}$sample_edge -clock_fall -add_delay $sample_ports

# symbol bus
set symbol_ports [get_ports {sym_data[*] sym_valid sym_sync}]
set_output_delay -max 21.0 {*}$sample_edge $symbol_ports
set_output_delay -min 0.0 {*}$sample_edge $symbol_ports

# spi, miso launched on the rising edge
set spi_edge [list -clock $spi_clock]
set_input_delay -max 22.0 {*}$spi_edge [get_ports {spi_mosi spi_cs_n}]
set_input_delay -min 0.0 {*}$spi_edge [get_ports {spi_mosi spi_cs_n}]
set_output_delay -max 25.0 {*}$spi_edge [get_ports spi_miso]
set_output_delay -min 0.0 {*}$spi_edge [get_ports spi_miso]

# status pins
set status_ports [get_ports {bist_done bist_fail vcxo_pwm}]
set_output_delay 0.0 {*}[at_mean_arrival core_clk] $status_ports
# The host polls bist_done and bist_fail, and the VCXO's loop filter averages vcxo_pwm, so these
# outputs only have to settle within two core clock periods and carry no hold requirement.
set_max_delay 14.572 -ignore_clock_latency -to $status_ports
set_false_path -hold -to $status_ports
