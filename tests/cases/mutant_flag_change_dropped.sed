# the count is no longer masked in the ring cycle in which the synchronized flag and its delay stage differ
s/8'h0A: read_value = (status_busy | flag_change) ?/8'h0A: read_value = status_busy ?/
