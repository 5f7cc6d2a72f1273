# a refused write clears the flag too (apply instead of take)
s/end else if (status_take) begin/end else if (status_apply) begin/
