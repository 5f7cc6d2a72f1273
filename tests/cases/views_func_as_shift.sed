s/mfp_func_TT/mfp_shift_TT/
s/mode func, corner TT/mode shift, corner TT/
