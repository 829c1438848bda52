# the link store 60 um further east
def: (u_linker\.u_store\.u_macro \S+ \+ FIXED \( )\d+ => \g<1>2362740
expect: macro u_linker.u_store.u_macro moved from
