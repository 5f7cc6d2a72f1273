{
  "start": "release 1.4",
  "spares": [
    {
      "instance": "spare_ring_2_SDFHx1_2",
      "function": "video reset flag",
      "register": "u_cfg_cdc.status_flag$_SDFFE_PP1P_",
      "pins": {
        "CLK": "clknet_leaf_130_vclk",
        "D": "status_flag_next",
        "SE": "net2551",
        "SI": "_00249_",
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
        "B1": "eco_n_133",
        "B2": "eco_n_133",
        "Y": "status_take"
      }
    },
    {
      "instance": "spare_ring_2_OAI22xp5_0",
      "function": "flag next state: set in reset, cleared by a write that takes effect",
      "pins": {
        "A1": "status_flag_n",
        "A2": "status_take",
        "B1": "_07345_",
        "B2": "_07345_",
        "Y": "status_flag_next"
      }
    },
    {
      "instance": "spare_6_6_SDFHx1_0",
      "function": "sixth held bit",
      "register": "u_cfg_node.status_bits[5]$_SDFFE_PP0P_",
      "pins": {
        "CLK": "clknet_leaf_2__07873_",
        "D": "status_bits5_next",
        "SE": "net2381",
        "SI": "_00142_",
        "QN": "status_bits5_n"
      }
    },
    {
      "instance": "spare_6_6_INVx1_1",
      "function": "held bit, true polarity",
      "pins": {
        "A": "status_bits5_n",
        "Y": "status_bits5"
      }
    },
    {
      "instance": "spare_6_6_OAI22xp5_0",
      "function": "held bit load, inverted",
      "pins": {
        "A1": "eco_n_58",
        "A2": "status_bits5",
        "B1": "eco_n_56",
        "B2": "net634",
        "Y": "status_bits5_load_n"
      }
    },
    {
      "instance": "spare_6_6_NOR2xp33_0",
      "function": "held bit next state, cleared in ring reset",
      "pins": {
        "A": "eco_n_63",
        "B": "status_bits5_load_n",
        "Y": "status_bits5_next"
      }
    },
    {
      "instance": "spare_ring_2_SDFHx1_0",
      "function": "flag synchronizer, first stage",
      "register": "u_cfg_node.u_status_sync.capture[7]$_DFF_P_",
      "pins": {
        "CLK": "clknet_leaf_2__07873_",
        "D": "status_flag",
        "SE": "net2552",
        "SI": "_00148_",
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
        "CLK": "clknet_leaf_2__07873_",
        "D": "flag_capture",
        "SE": "net2380",
        "SI": "_00242_",
        "QN": "flag_sync_n"
      }
    },
    {
      "instance": "spare_6_6_INVx1_0",
      "function": "delay stage link",
      "pins": {
        "A": "flag_sync_n",
        "Y": "flag_sync"
      }
    },
    {
      "instance": "spare_6_6_SDFHx1_1",
      "function": "flag delay stage",
      "register": "u_cfg_node.flag_delayed$_DFF_P_",
      "pins": {
        "CLK": "clknet_leaf_2__07873_",
        "D": "flag_sync",
        "SE": "net2381",
        "SI": "_07338_",
        "QN": "flag_delayed_n"
      }
    },
    {
      "instance": "spare_6_6_NAND2xp5_0",
      "function": "read access below 0x10, inverted",
      "pins": {
        "A": "_08583_",
        "B": "net2620",
        "Y": "read_low_n"
      }
    },
    {
      "instance": "spare_6_6_XNOR2xp5_0",
      "function": "flag copies agree",
      "pins": {
        "A": "flag_sync_n",
        "B": "flag_delayed_n",
        "Y": "flag_steady"
      }
    },
    {
      "instance": "spare_ring_0_NAND2xp5_1",
      "function": "count and error masked while a status write is in progress or the flag changes",
      "pins": {
        "A": "eco_n_10",
        "B": "flag_steady",
        "Y": "status_mask"
      }
    },
    {
      "instance": "spare_6_6_NOR2xp33_1",
      "function": "read access at 0x08 to 0x0B",
      "pins": {
        "A": "read_low_n",
        "B": "eco_n_141",
        "Y": "read_status"
      }
    },
    {
      "instance": "spare_ring_3_NOR2xp33_0",
      "function": "delayed flag at address bits 1:0 = 2",
      "pins": {
        "A": "_08479_",
        "B": "flag_delayed_n",
        "Y": "flag_read"
      }
    },
    {
      "instance": "spare_6_6_NAND2xp5_1",
      "function": "bit 5 of a STREAM_STATUS read, inverted",
      "pins": {
        "A": "read_status",
        "B": "flag_read",
        "Y": "flag_read_n"
      }
    },
    {
      "instance": "spare_ring_2_NAND2xp5_0",
      "function": "ring output bit 5 next state",
      "pins": {
        "A": "_08755_",
        "B": "flag_read_n",
        "Y": "out_data5_next"
      }
    }
  ],
  "rewired": [
    {
      "instance": "eco_c_157",
      "pin": "A",
      "from": "eco_n_133",
      "to": "status_take"
    },
    {
      "instance": "eco_c_156",
      "pin": "C",
      "from": "eco_n_133",
      "to": "eco_n_92"
    },
    {
      "instance": "eco_c_174",
      "pin": "B",
      "from": "eco_n_133",
      "to": "eco_n_92"
    },
    {
      "instance": "eco_c_179",
      "pin": "B",
      "from": "eco_n_133",
      "to": "eco_n_92"
    },
    {
      "instance": "eco_c_158",
      "pin": "B2",
      "from": "eco_n_92",
      "to": "status_take"
    },
    {
      "instance": "eco_c_160",
      "pin": "B",
      "from": "eco_n_92",
      "to": "status_take"
    },
    {
      "instance": "eco_c_164",
      "pin": "B",
      "from": "eco_n_92",
      "to": "status_take"
    },
    {
      "instance": "eco_c_165",
      "pin": "B",
      "from": "eco_n_92",
      "to": "status_take"
    },
    {
      "instance": "eco_c_168",
      "pin": "A",
      "from": "eco_n_92",
      "to": "status_take"
    },
    {
      "instance": "u_cfg_node.out_data[5]$_DFF_P_",
      "pin": "D",
      "from": "_08756_",
      "to": "out_data5_next"
    },
    {
      "instance": "eco_c_64",
      "pin": "D",
      "from": "eco_n_99",
      "to": "status_mask"
    },
    {
      "instance": "eco_c_37",
      "pin": "B",
      "from": "eco_n_99",
      "to": "status_mask"
    },
    {
      "instance": "u_cfg_cdc.dropped_gray[0]$_SDFFE_PP0P_",
      "pin": "SI",
      "from": "_00249_",
      "to": "status_flag_n"
    },
    {
      "instance": "u_cfg_node.slot_ctrl[0][0]$_SDFFE_PP0P_",
      "pin": "SI",
      "from": "_00142_",
      "to": "status_bits5_n"
    },
    {
      "instance": "u_cfg_node.u_status_sync.capture[6]$_DFF_P_",
      "pin": "SI",
      "from": "_00148_",
      "to": "flag_capture_n"
    },
    {
      "instance": "u_cfg_node.u_status_sync.capture[3]$_DFF_P_",
      "pin": "SI",
      "from": "_00242_",
      "to": "flag_sync_n"
    },
    {
      "instance": "u_cfg_node.slot_ctrl[2][0]$_SDFFE_PP0P_",
      "pin": "SI",
      "from": "_07338_",
      "to": "flag_delayed_n"
    }
  ]
}
