# the ring reset leaves the sixth held bit as it is
s/status_bits <= 6'd0;/status_bits[4:0] <= 5'd0;/
