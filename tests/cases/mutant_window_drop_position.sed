s/^      window_drop\[p\] = release_slot_window\[p\] | (load_start & (load_pos == 2'(p)));$/      window_drop[p] = release_slot_window[p] | (load_start \& (load_pos == ((p == 1) ? 2'd0 : 2'(p))));/
