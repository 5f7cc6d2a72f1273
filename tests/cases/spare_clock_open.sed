/^ *SDFHx1_ASAP7_75t_R spare_0_0_SDFHx1_0 /,/;$/s/\.CLK([^)]*)/.CLK()/
s/ ( spare_0_0_SDFHx1_0 CLK )//
