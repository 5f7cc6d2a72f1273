{
  "grid_pitch_um": 12.0,
  "strip_rows": 2,
  "strip_columns": 3,
  "site_search_um": 4.0,
  "cluster_search_um": 12.0,
  "flavour": "R",
  "mix": {
    "grid": {
      "SDFHx1": 2, "NAND2xp5": 2, "NOR2xp33": 2, "AOI22xp5": 1, "OAI22xp5": 1,
      "XNOR2xp5": 1, "INVx1": 2, "BUFx2": 1, "TIELOx1": 1, "TIEHIx1": 1
    },
    "ring": {
      "SDFHx1": 4, "NAND2xp5": 2, "NOR2xp33": 2, "AOI22xp5": 2, "OAI22xp5": 1,
      "XNOR2xp5": 2, "INVx1": 2, "BUFx2": 1, "TIELOx1": 1, "TIEHIx1": 1
    }
  },
  "flop_inputs_low": ["CLK", "D", "SE", "SI"],
  "flop_state": {"QN": 1},
  "ring_clusters": [
    {"name": "node_west", "registers": ["u_cfg_node.*"], "offset_um": [-4.0, 0.0]},
    {"name": "node_east", "registers": ["u_cfg_node.*"], "offset_um": [4.0, 0.0]},
    {"name": "status_west", "registers": ["u_cfg_cdc.status_*", "u_cfg_cdc.dropped_*", "u_cfg_cdc.u_status_request_sync.*"], "offset_um": [-4.0, 0.0]},
    {"name": "status_east", "registers": ["u_cfg_cdc.status_*", "u_cfg_cdc.dropped_*", "u_cfg_cdc.u_status_request_sync.*"], "offset_um": [4.0, 0.0]}
  ]
}
