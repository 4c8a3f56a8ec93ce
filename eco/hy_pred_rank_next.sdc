# Predicate rank next state around the choice, which is built apart

# Budget the cut within the block's clock, in the library's unit of ps. The held next state and the load
# condition come late out of RD. The choice, which the synthesizer sees only as a black box's output, comes
# later still, at the end of the popcounts and comparisons, so the selection after it is budgeted tight.
create_clock -name clk -period 851
set_input_delay 650 -clock clk [get_ports held_next*]
set_input_delay 600 -clock clk [get_ports load]
set_input_delay 300 -clock clk [get_ports reset]
set_input_transition 130 [all_inputs]
set_output_delay 400 -clock clk [all_outputs]
set_load 2 [all_outputs]
