# the ring node holds bit 5 of a status write as 0
s/status_bits <= in_data\[5:0\];/status_bits <= {1'b0, in_data[4:0]};/
