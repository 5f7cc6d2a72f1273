# the gate that decides whether a status write takes effect (the AOI22 on the used spare spare_ring_2_AOI22xp5_0) becomes an OAI22
s/^\( *\)AOI22xp5_ASAP7_75t_R spare_ring_2_AOI22xp5_0 /\1OAI22xp5_ASAP7_75t_R spare_ring_2_AOI22xp5_0 /
