{
  "bounds": [
    {"corner": "slow", "clock": "clk", "figure": "register_count", "min": 4966,
     "reason": "Every clk flop of the top is clocked, so fewer sinks mean that part of the tree was lost."},
    {"corner": "slow", "clock": "clk", "figure": "register_max", "max": 480,
     "reason": "Top-008 read 465.9 ps, and 3% more is a regression of the tree."},
    {"corner": "slow", "clock": "clk", "figure": "register_skew", "max": 55,
     "reason": "Top-008 read 47.7 ps, set by the late leaf of the u_control.u_handshake capture registers."},
    {"corner": "slow", "clock": "clk", "figure": "sram_max", "max": 495,
     "reason": "The SRAM clocks hang behind register leaves, and top-008 read 483.3 ps at the latest."},
    {"corner": "slow", "clock": "clk", "figure": "top_minus_block", "min": -10,
     "reason": "The tile pins are balanced by the tile's own latency, and top-008 read -0.1 ps."},
    {"corner": "slow", "clock": "clk", "figure": "top_minus_block", "max": 10,
     "reason": "The port budgets leave 20% of the period for uncertainty and the skew between the two trees, and a larger offset eats into it."},
    {"corner": "slow", "clock": "clk", "figure": "chip_register_skew", "max": 55,
     "reason": "Top-008 read 48.3 ps over the top's and the tiles' registers together."},
    {"corner": "slow", "clock": "clk", "figure": "levels", "max": 12,
     "reason": "Top-008 has up to eleven cells from port to register, clock gates included."},
    {"corner": "slow", "clock": "clk", "figure": "sink_slew_max", "max": 75,
     "reason": "Top-008 read 67.8 ps at a clock gate of the broadcast's return stage."},
    {"corner": "slow", "clock": "pclk", "figure": "register_count", "min": 191,
     "reason": "Every pclk flop of the top is clocked."},
    {"corner": "slow", "clock": "pclk", "figure": "register_max", "max": 230,
     "reason": "Top-008 read 184.3 ps. With a spare group among the APB registers the gated branch of u_control.u_apb.low_half takes one more buffer (top-010 read 215.8 ps)."},
    {"corner": "slow", "clock": "pclk", "figure": "register_skew", "max": 43,
     "reason": "Release 1.2 read 39.3 ps and this change 41.7 ps. The rerouted net net20037 runs beside the gated clock net of u_control.u_apb.low_half (_06764_) and adds 0.27 fF to its 2.36 fF, so the branch's registers come 2.7 ps later. The pclk period is 10 ns, and pclk hold at FF is met in sign-off."},
    {"corner": "fast", "clock": "clk", "figure": "register_count", "min": 4966,
     "reason": "Every clk flop of the top is clocked."},
    {"corner": "fast", "clock": "clk", "figure": "register_max", "max": 275,
     "reason": "Top-008 read 262.3 ps, and 5% more is a regression of the tree."},
    {"corner": "fast", "clock": "clk", "figure": "register_skew", "max": 33,
     "reason": "Top-008 read 28.3 ps, and hold was repaired against that tree."},
    {"corner": "fast", "clock": "clk", "figure": "top_minus_block", "min": -10,
     "reason": "Top-008 read +1.7 ps, and the top's tree balances each tile pin by the tile's own latency."},
    {"corner": "fast", "clock": "clk", "figure": "top_minus_block", "max": 10,
     "reason": "The port budgets leave 20% of the period for uncertainty and the skew between the two trees."},
    {"corner": "fast", "clock": "clk", "figure": "chip_register_skew", "max": 36,
     "reason": "Top-008 read 31.2 ps over the top's and the tiles' registers together."},
    {"corner": "fast", "clock": "pclk", "figure": "register_count", "min": 191,
     "reason": "Every pclk flop of the top is clocked."},
    {"corner": "fast", "clock": "pclk", "figure": "register_skew", "max": 24,
     "reason": "Top-008 read 9.6 ps and top-010 18.3 ps (the low_half branch's extra buffer); hold is repaired against this tree."}
  ]
}
