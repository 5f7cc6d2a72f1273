# the take term reads bit 4 of the held bits instead of bit 5
s/assign status_take = status_apply & (status_bits\[5\] | ~status_flag);/assign status_take = status_apply \& (status_bits[4] | ~status_flag);/
