# the delay stage holds 0 instead of following the synchronizer
s/flag_delayed <= flag_sync;/flag_delayed <= 1'b0;/
