# a refused write with bit 4 clears the order error (apply instead of take)
s/order_error <= order_event | (order_error & ~(status_take & status_bits\[4\]));/order_error <= order_event | (order_error \& ~(status_apply \& status_bits[4]));/
