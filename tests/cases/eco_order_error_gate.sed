# one gate of the ECO's order error logic (the OAI21 that drives the error flop's data, eco_c_159) becomes an AOI21
s/^\( *\)OAI21x1_ASAP7_75t_R eco_c_159 /\1AOI21x1_ASAP7_75t_R eco_c_159 /
