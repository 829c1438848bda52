# one buffer of a fanout tree resized, against a budget of no cell
def: (\S+_tree_\S+_buffer sky130_fd_sc_hd__)buf_4 => \g<1>buf_8
limit: 0
expect: changed cells are
