# The domain of port 3 names u_prot3, which is no instance of the netlist.
s/-elements {u_port3}/-elements {u_prot3}/
