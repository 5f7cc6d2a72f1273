# the take term follows the synchronized request, not the write's one cycle
s/assign status_take = status_apply & (status_bits\[5\] | ~status_flag);/assign status_take = status_request \& (status_bits[5] | ~status_flag);/
