# the synchronized flag and status acknowledge are swapped
s/\.q   ({flag_sync, status_ack_sync,/.q   ({status_ack_sync, flag_sync,/
