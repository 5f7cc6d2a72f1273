# the ring node holds bit 5 of a status write as 1, so a stale write-back is taken
s/status_bits <= in_data\[5:0\];/status_bits <= {1'b1, in_data[4:0]};/
