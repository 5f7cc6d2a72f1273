{
  "generated": "written by eco/resetflag/derive_mapping.py from eco/resetflag/mapping_template.json and release 1.4's netlist; edit the template, not this file",
  "start": "release 1.4",
  "spares": [
    {
      "instance": "spare_4_6_NOR2xp33_1",
      "function": "eco_c_116 (OR2x2_ASAP7_75t_R) with status_mask in place of status_busy, inverted",
      "pins": {
        "A": "_08994_",
        "B": "status_mask",
        "Y": "eco_n_137_status_mask_n"
      }
    },
    {
      "instance": "spare_4_6_INVx1_1",
      "function": "eco_c_116 (OR2x2_ASAP7_75t_R) with status_mask in place of status_busy",
      "pins": {
        "A": "eco_n_137_status_mask_n",
        "Y": "eco_n_137_status_mask"
      }
    },
    {
      "instance": "spare_ring_2_SDFHx1_2",
      "function": "video reset flag",
      "register": "u_cfg_cdc.status_flag$_SDFFE_PP1P_",
      "pins": {
        "CLK": "clknet_leaf_75_vclk",
        "D": "status_flag_next",
        "SE": "net2557",
        "SI": "eco_n_4",
        "QN": "status_flag_n"
      }
    },
    {
      "instance": "spare_ring_2_INVx1_1",
      "function": "flag, true polarity",
      "pins": {
        "A": "status_flag_n",
        "Y": "status_flag"
      }
    },
    {
      "instance": "spare_ring_2_AOI22xp5_0",
      "function": "status write takes effect",
      "pins": {
        "A1": "status_bits5_n",
        "A2": "status_flag",
        "B1": "eco_n_128",
        "B2": "eco_n_128",
        "Y": "status_take"
      }
    },
    {
      "instance": "spare_4_6_INVx1_0",
      "function": "status write takes effect, inverted",
      "pins": {
        "A": "status_take",
        "Y": "status_take_n"
      }
    },
    {
      "instance": "spare_ring_2_OAI22xp5_0",
      "function": "flag next state: set in reset, cleared by a write that takes effect",
      "pins": {
        "A1": "status_flag_n",
        "A2": "status_take",
        "B1": "_11623_",
        "B2": "_11623_",
        "Y": "status_flag_next"
      }
    },
    {
      "instance": "spare_3_6_SDFHx1_0",
      "function": "sixth held bit",
      "register": "u_cfg_node.status_bits[5]$_SDFFE_PP0P_",
      "pins": {
        "CLK": "clknet_leaf_0__07959_",
        "D": "status_bits5_next",
        "SE": "net1795",
        "SI": "_08757_",
        "QN": "status_bits5_n"
      }
    },
    {
      "instance": "spare_3_6_INVx1_1",
      "function": "held bit, true polarity",
      "pins": {
        "A": "status_bits5_n",
        "Y": "status_bits5"
      }
    },
    {
      "instance": "spare_3_6_OAI22xp5_0",
      "function": "held bit load, inverted",
      "pins": {
        "A1": "eco_n_55",
        "A2": "status_bits5",
        "B1": "eco_n_53",
        "B2": "net731",
        "Y": "status_bits5_load_n"
      }
    },
    {
      "instance": "spare_3_6_NOR2xp33_0",
      "function": "held bit next state, cleared in ring reset",
      "pins": {
        "A": "net2818",
        "B": "status_bits5_load_n",
        "Y": "status_bits5_next"
      }
    },
    {
      "instance": "spare_ring_2_SDFHx1_0",
      "function": "flag synchronizer, first stage",
      "register": "u_cfg_node.u_status_sync.capture[7]$_DFF_P_",
      "pins": {
        "CLK": "clknet_leaf_0__07959_",
        "D": "status_flag",
        "SE": "net2557",
        "SI": "eco_n_8",
        "QN": "flag_capture_n"
      }
    },
    {
      "instance": "spare_ring_2_INVx1_0",
      "function": "synchronizer stage link",
      "pins": {
        "A": "flag_capture_n",
        "Y": "flag_capture"
      }
    },
    {
      "instance": "spare_ring_2_SDFHx1_1",
      "function": "flag synchronizer, second stage",
      "register": "u_cfg_node.u_status_sync.q[7]$_DFF_P_",
      "pins": {
        "CLK": "clknet_leaf_0__07959_",
        "D": "flag_capture",
        "SE": "net2618",
        "SI": "eco_n_10",
        "QN": "flag_sync_n"
      }
    },
    {
      "instance": "spare_3_6_INVx1_0",
      "function": "delay stage link",
      "pins": {
        "A": "flag_sync_n",
        "Y": "flag_sync"
      }
    },
    {
      "instance": "spare_3_6_SDFHx1_1",
      "function": "flag delay stage",
      "register": "u_cfg_node.flag_delayed$_DFF_P_",
      "pins": {
        "CLK": "clknet_leaf_0__07959_",
        "D": "flag_sync",
        "SE": "net2618",
        "SI": "_00236_",
        "QN": "flag_delayed_n"
      }
    },
    {
      "instance": "spare_3_6_XNOR2xp5_0",
      "function": "flag copies agree",
      "pins": {
        "A": "flag_sync_n",
        "B": "flag_delayed_n",
        "Y": "flag_steady"
      }
    },
    {
      "instance": "spare_3_6_NAND2xp5_0",
      "function": "count and error masked while a status write is in progress or the flag changes",
      "pins": {
        "A": "eco_n_10",
        "B": "flag_steady",
        "Y": "status_mask"
      }
    },
    {
      "instance": "spare_ring_1_NOR2xp33_0",
      "function": "delayed flag at address 0x0A",
      "pins": {
        "A": "_08994_",
        "B": "flag_delayed_n",
        "Y": "flag_read"
      }
    },
    {
      "instance": "spare_ring_1_NAND2xp5_0",
      "function": "bit 5 of a STREAM_STATUS read, inverted",
      "pins": {
        "A": "_08753_",
        "B": "flag_read",
        "Y": "flag_read_n"
      }
    },
    {
      "instance": "spare_ring_3_NAND2xp5_0",
      "function": "ring output bit 5 next state",
      "pins": {
        "A": "_09046_",
        "B": "flag_read_n",
        "Y": "out_data5_next"
      }
    }
  ],
  "rewired": [
    {
      "instance": "eco_c_56",
      "pin": "A",
      "from": "eco_n_128",
      "to": "status_take_n"
    },
    {
      "instance": "eco_c_57",
      "pin": "B",
      "from": "eco_n_128",
      "to": "status_take_n"
    },
    {
      "instance": "eco_c_60",
      "pin": "A",
      "from": "eco_n_128",
      "to": "status_take_n"
    },
    {
      "instance": "eco_c_63",
      "pin": "B",
      "from": "eco_n_128",
      "to": "status_take_n"
    },
    {
      "instance": "eco_c_71",
      "pin": "B",
      "from": "eco_n_128",
      "to": "status_take_n"
    },
    {
      "instance": "eco_c_72",
      "pin": "A",
      "from": "eco_n_128",
      "to": "status_take_n"
    },
    {
      "instance": "eco_c_139",
      "pin": "A1",
      "from": "eco_n_137",
      "to": "eco_n_137_status_mask"
    },
    {
      "instance": "eco_c_140",
      "pin": "C2",
      "from": "eco_n_137",
      "to": "eco_n_137_status_mask"
    },
    {
      "instance": "eco_c_143",
      "pin": "A2",
      "from": "eco_n_137",
      "to": "eco_n_137_status_mask"
    },
    {
      "instance": "eco_c_162",
      "pin": "B2",
      "from": "eco_n_93",
      "to": "eco_n_137_status_mask_n"
    },
    {
      "instance": "eco_c_35",
      "pin": "B",
      "from": "eco_n_177",
      "to": "status_mask"
    },
    {
      "instance": "u_cfg_node.out_data[5]$_DFF_P_",
      "pin": "D",
      "from": "_09047_",
      "to": "out_data5_next"
    },
    {
      "instance": "u_cfg_cdc.status_seen$_SDFF_PP0_",
      "pin": "SI",
      "from": "eco_n_4",
      "to": "status_flag_n"
    },
    {
      "instance": "u_cfg_node.write_ignored$_SDFFE_PP0P_",
      "pin": "SI",
      "from": "_08757_",
      "to": "status_bits5_n"
    },
    {
      "instance": "u_cfg_node.status_bits[2]$_SDFFE_PP0P_",
      "pin": "SI",
      "from": "eco_n_8",
      "to": "flag_capture_n"
    },
    {
      "instance": "u_cfg_node.frame_h8_m1[9]$_SDFFE_PP0P_",
      "pin": "SI",
      "from": "eco_n_10",
      "to": "flag_sync_n"
    },
    {
      "instance": "u_cfg_node.status_refused$_SDFFE_PP0P_",
      "pin": "SI",
      "from": "_00236_",
      "to": "flag_delayed_n"
    }
  ]
}
