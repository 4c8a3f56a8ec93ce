# Predicate rank choice, built once for the ECO and the patched copy's netlist

# Budget the module within the block's clock, in the library's unit of ps. The delays are not the arrivals in the
# routed block but weights that make the synthesizer build both of the module's paths short, since in the block
# each ends about 20 ps before the rank register's setup time at the best builds tried:
# - the free vectors leave their inverters about 190 ps after the rank register's clock, and the routed block
#   adds some 240 ps of wires and buffers to the module's own delay from them;
# - the rotation is the held next state, which leaves the old logic about 710 ps after that clock, and only one
#   selection follows the module.
# With the free vectors at 300 ps and the rotation at 650, the module took 406 ps from the free vectors and 72
# from the rotation (OpenSTA, no wires), and the block missed by 15 ps from a free-vector flop; with 320 and 600
# it took 382 and 92, and the block missed by 21 ps from the rotation. These weights gave 391 and 69.
create_clock -name clk -period 851
set_input_delay 400 -clock clk [get_ports free*]
set_input_delay 720 -clock clk [get_ports rotated*]
set_input_transition 130 [all_inputs]
set_output_delay 60 -clock clk [all_outputs]
set_load 2 [all_outputs]
