{
  "generated": "written by eco/resetflag/derive_mapping.py from eco/resetflag/mapping_template.json and release 1.4's netlist; edit the template, not this file",
  "start": "release 1.4",
  "spares": [
    {
      "instance": "spare_ring_2_SDFHx1_2",
      "function": "video reset flag",
      "register": "u_cfg_cdc.status_flag$_SDFFE_PP1P_",
      "pins": {
        "CLK": "clknet_leaf_196_vclk",
        "D": "status_flag_next",
        "SE": "net3024",
        "SI": "_07505_",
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
        "B1": "eco_n_134",
        "B2": "eco_n_134",
        "Y": "status_take"
      }
    },
    {
      "instance": "spare_5_6_INVx1_0",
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
        "A1": "net1123",
        "A2": "net1123",
        "B1": "status_flag_n",
        "B2": "status_take",
        "Y": "status_flag_next"
      }
    },
    {
      "instance": "spare_6_6_SDFHx1_0",
      "function": "sixth held bit",
      "register": "u_cfg_node.status_bits[5]$_SDFFE_PP0P_",
      "pins": {
        "CLK": "clknet_leaf_2__07925_",
        "D": "status_bits5_next",
        "SE": "net3024",
        "SI": "_00242_",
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
      "instance": "spare_6_6_BUFx2_0",
      "function": "held bit's ring data, one buffer later, for hold in shift",
      "pins": {
        "A": "net4409",
        "Y": "in_data5_late"
      }
    },
    {
      "instance": "spare_6_6_OAI22xp5_0",
      "function": "held bit load, inverted",
      "pins": {
        "A1": "eco_n_60",
        "A2": "status_bits5",
        "B1": "eco_n_58",
        "B2": "in_data5_late",
        "Y": "status_bits5_load_n"
      }
    },
    {
      "instance": "spare_6_6_NOR2xp33_0",
      "function": "held bit next state, cleared in ring reset",
      "pins": {
        "A": "eco_n_117",
        "B": "status_bits5_load_n",
        "Y": "status_bits5_next"
      }
    },
    {
      "instance": "spare_ring_2_SDFHx1_0",
      "function": "flag synchronizer, first stage",
      "register": "u_cfg_node.u_status_sync.capture[7]$_DFF_P_",
      "pins": {
        "CLK": "clknet_leaf_2__07925_",
        "D": "status_flag",
        "SE": "net3024",
        "SI": "_00241_",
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
        "CLK": "clknet_leaf_2__07925_",
        "D": "flag_capture",
        "SE": "net3024",
        "SI": "_00223_",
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
        "CLK": "clknet_leaf_2__07925_",
        "D": "flag_sync",
        "SE": "net2683",
        "SI": "_00246_",
        "QN": "flag_delayed_n"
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
      "instance": "spare_6_6_NAND2xp5_0",
      "function": "count and error masked while a status write is in progress or the flag changes",
      "pins": {
        "A": "eco_n_10",
        "B": "flag_steady",
        "Y": "status_mask"
      }
    },
    {
      "instance": "spare_ring_0_NAND2xp5_0",
      "function": "read access below 0x10, inverted",
      "pins": {
        "A": "_08591_",
        "B": "_08409_",
        "Y": "read_low_n"
      }
    },
    {
      "instance": "spare_ring_0_NOR2xp33_0",
      "function": "read access at 0x08 to 0x0B",
      "pins": {
        "A": "read_low_n",
        "B": "eco_n_172",
        "Y": "read_status"
      }
    },
    {
      "instance": "spare_ring_1_NOR2xp33_0",
      "function": "delayed flag at address bits 1:0 = 2",
      "pins": {
        "A": "_08675_",
        "B": "flag_delayed_n",
        "Y": "flag_read"
      }
    },
    {
      "instance": "spare_ring_1_NAND2xp5_0",
      "function": "bit 5 of a STREAM_STATUS read, inverted",
      "pins": {
        "A": "read_status",
        "B": "flag_read",
        "Y": "flag_read_n"
      }
    },
    {
      "instance": "spare_ring_3_NAND2xp5_0",
      "function": "ring output bit 5 next state",
      "pins": {
        "A": "_09015_",
        "B": "flag_read_n",
        "Y": "out_data5_next"
      }
    }
  ],
  "rewired": [
    {
      "instance": "eco_c_44",
      "pin": "A",
      "from": "eco_n_134",
      "to": "status_take_n"
    },
    {
      "instance": "eco_c_47",
      "pin": "A1",
      "from": "eco_n_134",
      "to": "status_take_n"
    },
    {
      "instance": "eco_c_49",
      "pin": "C",
      "from": "eco_n_134",
      "to": "status_take_n"
    },
    {
      "instance": "eco_c_50",
      "pin": "A",
      "from": "eco_n_134",
      "to": "status_take_n"
    },
    {
      "instance": "eco_c_57",
      "pin": "A",
      "from": "eco_n_134",
      "to": "status_take_n"
    },
    {
      "instance": "eco_c_60",
      "pin": "B",
      "from": "eco_n_134",
      "to": "status_take_n"
    },
    {
      "instance": "eco_c_62",
      "pin": "A",
      "from": "eco_n_134",
      "to": "status_take_n"
    },
    {
      "instance": "eco_c_77",
      "pin": "C",
      "from": "eco_n_134",
      "to": "status_take_n"
    },
    {
      "instance": "eco_c_80",
      "pin": "A",
      "from": "eco_n_134",
      "to": "status_take_n"
    },
    {
      "instance": "eco_c_204",
      "pin": "D",
      "from": "eco_n_116",
      "to": "status_mask"
    },
    {
      "instance": "eco_c_39",
      "pin": "B",
      "from": "eco_n_116",
      "to": "status_mask"
    },
    {
      "instance": "u_cfg_node.out_data[5]$_DFF_P_",
      "pin": "D",
      "from": "_09016_",
      "to": "out_data5_next"
    },
    {
      "instance": "u_ingest.w1_valid$_SDFF_PP0_",
      "pin": "SI",
      "from": "_07505_",
      "to": "status_flag_n"
    },
    {
      "instance": "u_cfg_node.u_status_sync.capture[2]$_DFF_P_",
      "pin": "SI",
      "from": "_00242_",
      "to": "status_bits5_n"
    },
    {
      "instance": "u_cfg_node.u_status_sync.q[2]$_DFF_P_",
      "pin": "SI",
      "from": "_00241_",
      "to": "flag_capture_n"
    },
    {
      "instance": "u_cfg_node.u_status_sync.q[3]$_DFF_P_",
      "pin": "SI",
      "from": "_00223_",
      "to": "flag_sync_n"
    },
    {
      "instance": "u_cfg_node.u_status_sync.q[1]$_DFF_P_",
      "pin": "SI",
      "from": "_00246_",
      "to": "flag_delayed_n"
    }
  ]
}
