create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name fh_clk -period 2560 [get_ports fh_clk]

set_input_delay 200 -clock fh_clk [get_ports {fh_data* fh_valid}]
set_output_delay 200 -clock core_clk [get_ports core_data*]

# the pointers cross through two-flop synchronizers
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks fh_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks fh_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fh_clk]
set_false_path -hold -from [get_clocks fh_clk] -to [get_clocks core_clk]
