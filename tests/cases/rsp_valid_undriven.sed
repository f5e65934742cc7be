# the routed top with the output buffer of rsp0_valid fed from a net that
# nothing drives
/\.A(net[0-9]*),$/{
N
s/\.A(net[0-9]*),\n\( *\)\.Y(rsp0_valid))/.A(rsp0_valid_undriven),\n\1.Y(rsp0_valid))/
}
