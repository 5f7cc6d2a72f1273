/^ *- spare_2_3_tielo /,/;$/s/ ( spare_2_3_NAND2xp5_0 A )//
/^ *- spare_2_3_tiehi /s/^\( *- spare_2_3_tiehi\) /\1 ( spare_2_3_NAND2xp5_0 A ) /
