# one buffer of a fanout tree resized, which no round's list of allowed changes names
def: (\S+_tree_\S+_buffer sky130_fd_sc_hd__)buf_4 => \g<1>buf_8
expect: outside the allowed changes
