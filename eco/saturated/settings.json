{
  "level": "rir_top",
  "kind": "metal-only",
  "registers": {
    "u_sum.clamp_flag*": {
      "near": "u_sum.intensity*"
    },
    "u_sum.saturated*": {
      "near": "u_front.u_rasterizer.page*"
    },
    "u_sum.clear_delayed*": {
      "near": "u_front.u_rasterizer.page*"
    },
    "u_control.u_apb.u_saturated_sync.*": {
      "near": "u_control.u_apb.u_status_sync.*"
    }
  },
  "untapped": {
    "names": [
      "_08480_"
    ],
    "reason": "an INVx1 copy of lane 0's clamp that drives four intensity bits with 44 ps of setup slack; a 45 um tap on it cost them 46 ps"
  }
}
