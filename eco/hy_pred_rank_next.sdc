# Predicate rank next state

# Budget the cut within the block's clock, in the library's unit of ps. The free vectors come from inverters at
# flops that are clocked up to 60 ps later than the rank register, and the results cross
# up to 70 um of the block to reach it. The held next state and the load condition come late out of RD.
create_clock -name clk -period 851
set_input_delay 300 -clock clk [get_ports free*]
set_input_delay 650 -clock clk [get_ports held_next*]
set_input_delay 600 -clock clk [get_ports load]
set_input_delay 300 -clock clk [get_ports reset]
set_input_transition 130 [all_inputs]
set_output_delay 80 -clock clk [all_outputs]
set_load 2 [all_outputs]
