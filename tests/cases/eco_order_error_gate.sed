# the gate of the ECO's order error logic that drives the error flop's data (the inverter eco_c_121) becomes a buffer
s/^\( *\)INVx1_ASAP7_75t_R eco_c_121 /\1BUFx2_ASAP7_75t_R eco_c_121 /
