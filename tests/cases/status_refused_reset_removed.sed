# the status write's refused bit loses its reset (its first assignment to 0)
0,/status_refused <= 1'b0;/{/status_refused <= 1'b0;/d}
