{
  "start": "release 1.4",
  "reach_um": 32.0,
  "inverters": ["spare_ring_0_INVx1_0", "spare_ring_0_INVx1_1", "spare_ring_3_INVx1_0", "spare_ring_3_INVx1_1",
    "spare_4_6_INVx1_1", "spare_2_6_INVx1_0", "spare_2_6_INVx1_1", "spare_ring_1_INVx1_0", "spare_ring_1_INVx1_1"],
  "roles": {
    "vclk_reset": "{reset}",
    "ring_reset": "{ring_reset}",
    "status_apply": "{u_cfg_cdc.u_status_request_sync.q} & {u_cfg_cdc.u_ring_reset_watch.q} & {u_cfg_cdc.status_seen} & !{u_cfg_cdc.status_ack}",
    "status_busy": "{u_cfg_node.status_busy}",
    "status_load": "{port:ring_in_valid} & {u_cfg_node.byte_index[1]} & !{u_cfg_node.byte_index[0]} & {u_cfg_node.packet_hit} & {u_cfg_node.packet_write} & !{u_cfg_node.address[7]} & !{u_cfg_node.address[6]} & !{u_cfg_node.address[5]} & !{u_cfg_node.address[4]} & {u_cfg_node.address[3]} & !{u_cfg_node.address[2]} & {u_cfg_node.address[1]} & !{u_cfg_node.address[0]} & !{u_cfg_node.status_busy}",
    "in_data5": "{port:ring_in_data[5]}",
    "read_access": "{port:ring_in_valid} & {u_cfg_node.byte_index[1]} & !{u_cfg_node.byte_index[0]} & {u_cfg_node.packet_hit} & !{u_cfg_node.packet_write}",
    "address_below_10": "!{u_cfg_node.address[7]} & !{u_cfg_node.address[6]} & !{u_cfg_node.address[5]} & !{u_cfg_node.address[4]}",
    "address_08_to_0b": "{u_cfg_node.address[3]} & !{u_cfg_node.address[2]}",
    "address_low_2": "{u_cfg_node.address[1]} & !{u_cfg_node.address[0]}",
    "address_0a": "!{u_cfg_node.address[7]} & !{u_cfg_node.address[6]} & !{u_cfg_node.address[5]} & !{u_cfg_node.address[4]} & {u_cfg_node.address[3]} & !{u_cfg_node.address[2]} & {u_cfg_node.address[1]} & !{u_cfg_node.address[0]}",
    "stream_status_read": "{port:ring_in_valid} & {u_cfg_node.byte_index[1]} & !{u_cfg_node.byte_index[0]} & {u_cfg_node.packet_hit} & !{u_cfg_node.packet_write} & !{u_cfg_node.address[7]} & !{u_cfg_node.address[6]} & !{u_cfg_node.address[5]} & !{u_cfg_node.address[4]} & {u_cfg_node.address[3]} & !{u_cfg_node.address[2]} & {u_cfg_node.address[1]} & !{u_cfg_node.address[0]}",
    "out_data5_data": {"data_of": "u_cfg_node.out_data[5]"}
  },
  "spares": [
    {
      "instance": "spare_ring_2_SDFHx1_2",
      "function": "video reset flag",
      "register": "u_cfg_cdc.status_flag",
      "clock_of": "u_cfg_cdc.dropped_gray[0]",
      "domain": "vclk",
      "pins": {"D": "status_flag_next", "QN": "status_flag_n"}
    },
    {
      "instance": "spare_ring_2_INVx1_1",
      "function": "flag, true polarity",
      "pins": {"A": "status_flag_n", "Y": "status_flag"}
    },
    {
      "instance": "spare_ring_2_AOI22xp5_0",
      "function": "status write takes effect",
      "pins": {"A1": "status_bits5_n", "A2": "status_flag", "B1": "@!status_apply", "B2": "@!status_apply", "Y": "status_take"}
    },
    {
      "instance": "spare_5_6_INVx1_0",
      "function": "status write takes effect, inverted",
      "optional": true,
      "pins": {"A": "status_take", "Y": "status_take_n"}
    },
    {
      "instance": "spare_ring_2_OAI22xp5_0",
      "function": "flag next state: set in reset, cleared by a write that takes effect",
      "pins": {"A1": "@!vclk_reset", "A2": "@!vclk_reset", "B1": "status_flag_n", "B2": "status_take", "Y": "status_flag_next"}
    },
    {
      "instance": "spare_6_6_SDFHx1_0",
      "function": "sixth held bit",
      "register": "u_cfg_node.status_bits[5]",
      "clock_of": "u_cfg_node.status_bits[4]",
      "domain": "ring_clk",
      "pins": {"D": "status_bits5_next", "QN": "status_bits5_n"}
    },
    {
      "instance": "spare_6_6_INVx1_1",
      "function": "held bit, true polarity",
      "pins": {"A": "status_bits5_n", "Y": "status_bits5"}
    },
    {
      "instance": "spare_6_6_BUFx2_0",
      "function": "held bit's ring data, one buffer later, for hold in shift",
      "pins": {"A": "@in_data5", "Y": "in_data5_late"}
    },
    {
      "instance": "spare_6_6_OAI22xp5_0",
      "function": "held bit load, inverted",
      "pins": {"A1": "@status_load", "A2": "status_bits5", "B1": "@!status_load", "B2": "in_data5_late", "Y": "status_bits5_load_n"}
    },
    {
      "instance": "spare_6_6_NOR2xp33_0",
      "function": "held bit next state, cleared in ring reset",
      "pins": {"A": "@ring_reset", "B": "status_bits5_load_n", "Y": "status_bits5_next"}
    },
    {
      "instance": "spare_ring_2_SDFHx1_0",
      "function": "flag synchronizer, first stage",
      "register": "u_cfg_node.u_status_sync.capture[7]",
      "clock_of": "u_cfg_node.u_status_sync.capture[6]",
      "domain": "ring_clk",
      "pins": {"D": "status_flag", "QN": "flag_capture_n"}
    },
    {
      "instance": "spare_ring_2_INVx1_0",
      "function": "synchronizer stage link",
      "pins": {"A": "flag_capture_n", "Y": "flag_capture"}
    },
    {
      "instance": "spare_ring_2_SDFHx1_1",
      "function": "flag synchronizer, second stage",
      "register": "u_cfg_node.u_status_sync.q[7]",
      "clock_of": "u_cfg_node.u_status_sync.q[6]",
      "domain": "ring_clk",
      "pins": {"D": "flag_capture", "QN": "flag_sync_n"}
    },
    {
      "instance": "spare_6_6_INVx1_0",
      "function": "delay stage link",
      "pins": {"A": "flag_sync_n", "Y": "flag_sync"}
    },
    {
      "instance": "spare_6_6_SDFHx1_1",
      "function": "flag delay stage",
      "register": "u_cfg_node.flag_delayed",
      "clock_of": "u_cfg_node.u_status_sync.q[6]",
      "domain": "ring_clk",
      "pins": {"D": "flag_sync", "QN": "flag_delayed_n"}
    },
    {
      "instance": "spare_6_6_XNOR2xp5_0",
      "function": "flag copies agree",
      "pins": {"A": "flag_sync_n", "B": "flag_delayed_n", "Y": "flag_steady"}
    },
    {
      "instance": "spare_6_6_NAND2xp5_0",
      "function": "count and error masked while a status write is in progress or the flag changes",
      "pins": {"A": "@!status_busy", "B": "flag_steady", "Y": "status_mask"}
    },
    {
      "instance": "spare_ring_3_NAND2xp5_0",
      "function": "ring output bit 5 next state",
      "pins": {"A": "@!out_data5_data", "B": "flag_read_n", "Y": "out_data5_next"}
    }
  ],
  "choices": [
    {
      "function": "bit 5 of a STREAM_STATUS read, inverted, from the address decode at hand",
      "options": [
        [
          {
            "instance": "spare_ring_1_NOR2xp33_0",
            "function": "delayed flag at address 0x0A",
            "pins": {"A": "@!address_0a", "B": "flag_delayed_n", "Y": "flag_read"}
          },
          {
            "instance": "spare_ring_1_NAND2xp5_0",
            "function": "bit 5 of a STREAM_STATUS read, inverted",
            "pins": {"A": "@read_access", "B": "flag_read", "Y": "flag_read_n"}
          }
        ],
        [
          {
            "instance": "spare_ring_0_NAND2xp5_0",
            "function": "read access below 0x10, inverted",
            "pins": {"A": "@read_access", "B": "@address_below_10", "Y": "read_low_n"}
          },
          {
            "instance": "spare_ring_0_NOR2xp33_0",
            "function": "read access at 0x08 to 0x0B",
            "pins": {"A": "read_low_n", "B": "@!address_08_to_0b", "Y": "read_status"}
          },
          {
            "instance": "spare_ring_1_NOR2xp33_0",
            "function": "delayed flag at address bits 1:0 = 2",
            "pins": {"A": "@!address_low_2", "B": "flag_delayed_n", "Y": "flag_read"}
          },
          {
            "instance": "spare_ring_1_NAND2xp5_0",
            "function": "bit 5 of a STREAM_STATUS read, inverted",
            "pins": {"A": "read_status", "B": "flag_read", "Y": "flag_read_n"}
          }
        ]
      ]
    }
  ],
  "moves": [
    {
      "function": "the count and the order error take a write only when it takes effect, while the acknowledge keeps the apply term",
      "role": "status_apply",
      "to": "status_take",
      "to_inverted": "status_take_n",
      "endpoints": ["u_cfg_cdc.dropped_gray[*]", "u_cfg_cdc.order_error"]
    },
    {
      "function": "the count and the order error of a STREAM_STATUS read are masked while the flag changes too",
      "role": "status_busy",
      "to": "status_mask",
      "endpoints": ["u_cfg_node.out_data[*]"],
      "when": "stream_status_read"
    },
    {
      "function": "bit 5 of a STREAM_STATUS read",
      "data_of": "u_cfg_node.out_data[5]",
      "to": "out_data5_next"
    }
  ]
}
