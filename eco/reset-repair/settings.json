{
  "level": "rir_top",
  "kind": "metal-only",
  "base": "saturated",
  "term_near_um": 60,
  "registers": {
    "u_control.u_load.u_slave_reset_n_sync.*": {
      "near": "u_control.u_load.u_load_request_sync.*"
    }
  },
  "untapped": {
    "names": [
      "_08480_"
    ],
    "reason": "an INVx1 copy of lane 0's clamp that drives four intensity bits with 44 ps of setup slack; a 45 um tap on it cost them 46 ps"
  }
}
