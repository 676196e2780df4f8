# DATA AGAINST THE FORWARDED CLOCK
set out_data [get_ports {out_d[*] out_frame out_valid}]
set_output_delay -clock out_clk -max 26.0 $out_data
set_output_delay -clock out_clk -min 0.0 $out_data

# The output registers run on core_clk and change in three groups, on the three core edges after the edge
# that raises out_clk, so every word has at least five core cycles to the next out_clk rising edge. Setup is
# held to five cycles for all three groups.
set_multicycle_path -setup -start 5 -from [get_clocks core_clk] -to $out_data

# Hold is checked against the out_clk rising edge raised one, two and three core cycles before the launch
# of each group.
set_multicycle_path -hold -start 5 -from [get_clocks core_clk] -to [get_ports {out_d[0] out_d[1] out_d[2] out_d[3] out_frame out_valid}]
set_multicycle_path -hold -start 6 -from [get_clocks core_clk] -to [get_ports {out_d[4] out_d[5] out_d[6] out_d[7] out_d[8] out_d[9]}]
set_multicycle_path -hold -start 7 -from [get_clocks core_clk] -to [get_ports {out_d[10] out_d[11] out_d[12] out_d[13] out_d[14] out_d[15]}]
