/``ms_tdata\[5\]``/d
