# the first tap of the bottom row one site east
def: (TAP_TAPCELL_ROW_0_0 \S+ \+ SOURCE DIST \+ FIXED \( )\d+ => \g<1>30360
expect: tap TAP_TAPCELL_ROW_0_0 moved from
