# bit 5 at 0x0A is read from the synchronizer instead of the delay stage
/8'h0A: read_value = /s/flag_delayed/flag_sync/g
