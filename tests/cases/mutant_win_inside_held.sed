s/^        win_inside\[p\] <= (load_column <= frame_w8_m1\[9:3\]);$/        if (p != 1) win_inside[p] <= (load_column <= frame_w8_m1[9:3]);/
