# the ring node's synchronizer takes a constant 1 instead of the flag
s/\.d   ({status_flag, status_ack,/.d   ({1'b1, status_ack,/
