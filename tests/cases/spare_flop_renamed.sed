s/\<spare_0_0_SDFHx1_0\>/cfg_extra_q_reg/g
