# a status write is taken only while the flag is clear, whatever its bit 5
s/assign status_take = status_apply & (status_bits\[5\] | ~status_flag);/assign status_take = status_apply \& ~status_flag;/
