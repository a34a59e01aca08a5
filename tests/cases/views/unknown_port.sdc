create_clock -name clk -period 941.000 [get_ports {clk}]
set_input_delay 376.000 -clock [get_clocks {clk}] -max [get_ports {data_in[0] data_in[1]}]
set_input_delay 0.000 -clock [get_clocks {clk}] -min [get_ports {data_in[*]}]
set_output_delay 518.000 -clock [get_clocks {clk}] -max\
    [get_ports {data_out[0] data_out[1]}]
set_load -pin_load 5.000 [get_ports {data_out[*] data_valid}]
