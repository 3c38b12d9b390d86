create_clock -name core_clk -period 40.0 [get_ports core_clk]
set sample_clock core_clk
set spi_clock core_clk

# test mode puts every flop on core_clk through the clock muxes, and bist stays off
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports bist_en]

# the adc and spi clock pins are idle while the muxes select core_clk
set_case_analysis 0 [get_ports adc_clk]
set_case_analysis 0 [get_ports spi_sclk]

source constraints/interfaces.sdc

# reset and scan enable are synchronous test inputs while test_mode bypasses the reset synchronizers
set test_inputs [get_ports {rst_n scan_en}]
set_input_delay -max 10.0 -clock core_clk $test_inputs
set_input_delay -min 0.0 -clock core_clk $test_inputs
