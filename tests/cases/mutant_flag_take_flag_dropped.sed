# a status write is taken only with its bit 5 at 1, whatever the flag
s/assign status_take = status_apply & (status_bits\[5\] | ~status_flag);/assign status_take = status_apply \& status_bits[5];/
