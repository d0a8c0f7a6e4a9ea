# afg_top clock tree
# This stage follows placement and is not written yet. It will build the core H-tree along the north strip to
# the eight partition clock gates with equal wire and buffers, balance the top's registers to the latency in the
# partition views, read the SDC again with clock_tree_built set and repair timing with both corners loaded.
error "afg_top clock stage is not written yet"
