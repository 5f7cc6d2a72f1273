s/^  assign block_before_last = last_block - 7'd1;$/  assign block_before_last = {last_block[6:3], 1'b1, last_block[1:0]} - 7'd1;/
