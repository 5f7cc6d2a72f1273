s/mfp_func_SS/mfp_func_FF/
