# Hold at the capture flop is met at FF, about +50 ps, and missed at SS, about -50 ps: the clock
# chain takes about 100 ps at FF and 200 ps at SS, and the input delay stays.
create_clock -name clk -period 1111 [get_ports clk]
set_input_delay -max 200 -clock clk [get_ports data_in]
set_input_delay -min 150 -clock clk [get_ports data_in]
set_output_delay 200 -clock clk [get_ports data_out]
set_case_analysis 0 [get_ports scan_en]
