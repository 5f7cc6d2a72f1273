# the video reset flag loses its reset (its assignment to 1)
/status_flag <= 1'b1;/d
