# two neighbouring flops of chain 0 exchanged, so the chain passes them in the other order
swap: 0 10 11
expect: scan chain 0 differs from the start at position 10
