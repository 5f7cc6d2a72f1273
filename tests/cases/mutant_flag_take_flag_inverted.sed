# the flag counts inverted in the take term
s/assign status_take = status_apply & (status_bits\[5\] | ~status_flag);/assign status_take = status_apply \& (status_bits[5] | status_flag);/
