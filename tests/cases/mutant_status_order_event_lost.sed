# the order event in the status write's own cycle is lost when the write clears the error
s/order_error <= order_event | (order_error \& ~(status_apply \& status_bits\[4\]));/order_error <= (order_event | order_error) \& ~(status_apply \& status_bits[4]);/
