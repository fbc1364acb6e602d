# TESTER PINS
# In shift and capture the tester drives and strobes every pin against the scan clock at clk_core,
# with the board's link and output budgets. Chain k enters on link(k mod 6)_data[k div 6] and leaves
# on out_data[k].
set tester_inputs [get_ports {link*_data[*] link*_strobe clk_link spi_sclk spi_cs_n spi_mosi}]
set_input_delay -clock scan_clk -max 13.0 $tester_inputs
set_input_delay -clock scan_clk -min 2.0 $tester_inputs
set_output_delay -clock scan_clk -max 3.0 [all_outputs]
set_output_delay -clock scan_clk -min -1.5 [all_outputs]
