# A clock alone, with a port name that the lane lacks, so the ports stay unconstrained
create_clock -name clk -period 943 [get_ports clk]
set_input_delay 500 -clock clk [get_ports ingress_datum]
