# the take term needs both bit 5 at 1 and the flag clear
s/assign status_take = status_apply & (status_bits\[5\] | ~status_flag);/assign status_take = status_apply \& (status_bits[5] \& ~status_flag);/
