# the flag is read at bit 6 of 0x0A
/8'h0A: read_value = /s/{2'd0, flag_delayed, /{1'd0, flag_delayed, 1'b0, /g
