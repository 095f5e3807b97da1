{
  "level": "rir_top",
  "kind": "metal-only",
  "base": "saturated",
  "term_near_um": 60,
  "path_margin_ps": 60,
  "path_margin_reason": "the synchronized rst_n reaches the load record over 150 um from the reset block; the estimate, with its 1.3 detour, leaves 82 ps, and the routed report and sign-off judge the path",
  "registers": {
    "u_control.u_load.u_slave_reset_n_sync.*": {
      "near": "u_control.u_load.u_load_request_sync.*"
    },
    "u_sum.saturated_enable*": {
      "near": "u_sum.saturated*"
    }
  },
  "avoid": {
    "names": [
      "spare_g11_nand2_1"
    ],
    "reason": "the router could not reach its B and Y pins apart around the held wires and left one M2 short between them"
  },
  "untapped": {
    "names": [
      "_08480_"
    ],
    "reason": "an INVx1 copy of lane 0's clamp that drives four intensity bits with 44 ps of setup slack; a 45 um tap on it cost them 46 ps"
  },
  "absorb": {
    "names": [
      "reg:u_sum.saturated"
    ],
    "reason": "SATURATED's D is the AOI21 of release 1.2's change, whose A side carries the clamp flags over 150 um at 10 ps of setup slack; the enable joins its B side, which holds the bit"
  }
}
