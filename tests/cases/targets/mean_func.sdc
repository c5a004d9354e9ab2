# CLOCKS
# A period far below the flop-to-flop delay, so that every setup check misses
create_clock -name clk_px -period 20 [get_ports clk_px]

# PORTS
# The budgets count from the mean arrival: that of the top's own register, not of the partitions'
# four, which two buffers clock later
source /opt/signoff/sdc.tcl
set px [at_mean_arrival clk_px]
set_input_delay {*}$px 0 [get_ports d]
set_output_delay {*}$px 0 [get_ports q]
