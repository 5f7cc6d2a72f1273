# the flag register's data pin moves from status_flag_next, the net that the mapping states, to status_take
/^    - status_flag_next (/s/ ( u_cfg_cdc\.status_flag\$_SDFFE_PP1P_ D )//
/^    - status_take (/s/ ( / ( u_cfg_cdc.status_flag$_SDFFE_PP1P_ D ) ( /
