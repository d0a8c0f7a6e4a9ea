# afg_port clock tree
# This stage follows placement and is not written yet. It will estimate clock wires on M5 (set_wire_rc -clock
# -layer M5), take the fakeram clock pins off the tree before clock_tree_synthesis and hang them on the register
# tree afterwards, then set clock_tree_built, read the SDC again and repair timing with both corners loaded.
error "afg_port clock stage is not written yet"
