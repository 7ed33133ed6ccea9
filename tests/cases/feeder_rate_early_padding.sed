# Lets a padding word leave two cycles after the word before it, one cycle early.
s/assign datapath_free = ~stage\[0\] & ~stage\[1\];/assign datapath_free = ~stage[0];/
