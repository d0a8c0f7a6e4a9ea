# The first scan flop in the netlist takes a constant instead of its predecessor's output.
0,/\.SI(/s/\.SI([^)]*)/.SI(1'b0)/
