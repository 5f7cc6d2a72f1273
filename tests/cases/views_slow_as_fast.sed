s/mfp_SS/mfp_FF/
