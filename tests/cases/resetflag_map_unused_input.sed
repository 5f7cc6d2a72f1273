# input A1 of the unused spare spare_ring_2_AOI22xp5_1 joins the design net status_take as well as its tie net
/^    - status_take (/s/ ( / ( spare_ring_2_AOI22xp5_1 A1 ) ( /
