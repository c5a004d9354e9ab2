# CLOCKS
# A period far below the flop-to-flop delay, so that every setup check misses
create_clock -name clk_px -period 20 [get_ports clk_px]

# PORTS
set_input_delay 0 -clock clk_px [get_ports d]
set_output_delay 0 -clock clk_px [get_ports q]
