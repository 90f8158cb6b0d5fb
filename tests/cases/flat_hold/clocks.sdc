# Bad input for the flat timing check: one clock at the functional period,
# propagated through the capture register's buffers.
create_clock -name clk -period 889 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_delay 0 -clock clk [get_ports din]
set_output_delay 0 -clock clk [get_ports dout]
