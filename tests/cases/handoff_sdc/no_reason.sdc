# CLOCKS
create_clock -name clk_px -period 1111 [get_ports clk_px]
create_clock -name clk_ring -period 5000 [get_ports clk_ring]

source /opt/signoff/sdc.tcl

# CLK_PX: MESH STOP
set px [at_mean_arrival clk_px]
set mesh_inputs [get_ports {mesh_req_valid mesh_req_data[*] mesh_rsp_credit}]
set_input_delay {*}$px -max 480 $mesh_inputs
set_input_delay {*}$px -min 0 $mesh_inputs

set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_px]
