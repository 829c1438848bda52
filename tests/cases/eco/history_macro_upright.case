# the first north-row history macro turned upright, as the south row stands
def: (u_history\S*u_macro \S+ \+ FIXED \( \d+ \d+ \)) FS => \g<1> N
expect: changed orientation from FS to N
