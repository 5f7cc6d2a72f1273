# a write that takes effect leaves the flag set
s/status_flag <= 1'b0;/status_flag <= status_flag;/
