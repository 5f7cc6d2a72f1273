0,/^ *INVx1_ASAP7_75t_R /s/^\( *INVx1_ASAP7_75t_\)R /\1Q /
