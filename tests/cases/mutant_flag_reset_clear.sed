# the video reset flag resets to 0
s/status_flag <= 1'b1;/status_flag <= 1'b0;/
