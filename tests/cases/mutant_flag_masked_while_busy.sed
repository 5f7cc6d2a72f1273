# bit 5 at 0x0A reads 0 while the count is masked (a status write in progress or the flag's change)
s/? {2'd0, flag_delayed, order_sync \& ~status_bits\[4\], 4'd0}/? {2'd0, 1'b0, order_sync \& ~status_bits[4], 4'd0}/
