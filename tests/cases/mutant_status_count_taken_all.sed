# a status write takes the whole count off, whatever number it writes (the compare held at 1)
s/(status_bits\[3:0\] > dropped_count) ? 4'd0/1'b1 ? 4'd0/
