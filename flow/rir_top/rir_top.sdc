# rir_top constraints (ps, fF)
#
# A mode file sets sdc_mode to func or shift before sourcing this one. Without it the
# layout flow gets the functional clocks with scan_en and test_mode left free, so that
# repair also sees the shift paths for hold.

if {![info exists sdc_mode]} {
  set sdc_mode layout
}

# Clocks
if {$sdc_mode eq "shift"} {
  set core_period 5000
  set apb_period 5000
} else {
  set core_period 678
  set apb_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 20 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so it is derated by 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Test mode
if {$sdc_mode eq "func"} {
  # Functional mode holds both test pins low: scan muxes select D and clock gates follow their enables.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
  # Shift mode holds both high: scan muxes select SI and every clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# Port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Polygon link (clk, west edge)
set polygon_inputs [get_ports {poly_valid poly_data[*]}]
set_input_delay {*}$core_clock -max 270 $polygon_inputs
set_input_delay {*}$core_clock -min 0 $polygon_inputs
set_output_delay {*}$core_clock -max 270 [get_ports poly_ready]
set_output_delay {*}$core_clock -min 0 [get_ports poly_ready]

# Intensity link (clk, east edge)
# pix_ready is the one input that is not registered at the edge: it drives the
# output register's clock gate enable.
set_input_delay {*}$core_clock -max 305 [get_ports pix_ready]
set_input_delay {*}$core_clock -min 0 [get_ports pix_ready]
set intensity_outputs [get_ports {pix_valid pix_data[*] pix_last}]
set_output_delay {*}$core_clock -max 305 $intensity_outputs
set_output_delay {*}$core_clock -min 0 $intensity_outputs

# APB slave (pclk, north edge)
# In shift mode pclk runs at 5 ns, so the functional 5 ns budget becomes half of it.
set apb_budget [expr {min(5000, 0.5 * $apb_period)}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max $apb_budget $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max $apb_budget $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Scan ports
# Chains 0 to 7 shift on clk and chain 8 on pclk. Each side of the pin gets 40% of
# the mode's period, as in the tile.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set core_scan_budget [expr {0.4 * $core_period}]
set apb_scan_budget [expr {0.4 * $apb_period}]
set_input_delay {*}$core_clock -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$apb_clock -max $apb_scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_clock -max $apb_scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[8]}]

# Scan enable and test mode
# Both are static in the sign-off modes. The layout flow leaves them free and times
# them against clk, so that repair builds their trees; their paths into the pclk
# registers get a plain bound there, because clk and pclk have no common edge.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -max $core_scan_budget $test_inputs
set_input_delay {*}$core_clock -min 0 $test_inputs
if {$sdc_mode eq "layout"} {
  set_max_delay $apb_scan_budget -from $test_inputs -to [get_clocks pclk]
  set_false_path -hold -from $test_inputs -to [get_clocks pclk]
}

# Shift paths in the layout flow
# With scan_en free the flow also sees the shift paths, which run at 5 ns and not at
# the functional period. Their setup counts over seven core periods and their hold
# stays on the same edge, so placement does not chase wires that only shift.
if {$sdc_mode eq "layout"} {
  set shift_cycles [expr {int(5000 / $core_period)}]
  set shift_ends [concat [get_pins -quiet */SI] [get_pins -quiet {u_tile_*/scan_in[*]}] $core_scan_outputs]
  set_multicycle_path -setup $shift_cycles -to $shift_ends
  set_multicycle_path -hold [expr {$shift_cycles - 1}] -to $shift_ends
  set_multicycle_path -setup $shift_cycles -from $test_inputs
  set_multicycle_path -hold [expr {$shift_cycles - 1}] -from $test_inputs
}

# Asynchronous resets
# rst_n and presetn are asynchronous to both clocks and enter only their reset
# synchronizers. The path to the first stage is bounded by one core period, and
# hold is not checked because the synchronizer resolves either outcome.
set core_reset_sync [get_pins {u_reset.u_sync.stage1*/D}]
set apb_reset_sync [get_pins {u_control.u_apb.u_presetn_sync.stage1*/D}]
set_max_delay -ignore_clock_latency 678 -from [get_ports rst_n] -to $core_reset_sync
set_false_path -hold -from [get_ports rst_n] -to $core_reset_sync
set_max_delay -ignore_clock_latency 678 -from [get_ports presetn] -to $apb_reset_sync
set_false_path -hold -from [get_ports presetn] -to $apb_reset_sync

# Clock domain crossings
# clk and pclk are asynchronous. Each crossing enters a two-flop synchronizer or is
# data held stable in its source domain while a synchronized level qualifies it, so
# only the delay into the first stage matters. It is bounded by one core period so
# that a crossing never takes an extra cycle of the faster clock; hold is not
# checked because the synchronizer or the qualifier absorbs either outcome.
proc first_stage {sync} {
  get_pins $sync.stage1*/D
}

# pclk to clk: kernel write and CLEAR request, LOAD request
set apb_to_core [list \
  [first_stage u_control.u_handshake.u_request_sync] \
  [first_stage u_control.u_load.u_load_request_sync]]
foreach sync $apb_to_core {
  set_max_delay -ignore_clock_latency 678 -from [get_clocks pclk] -to $sync
  set_false_path -hold -from [get_clocks pclk] -to $sync
}

# pclk to clk: address, data and kind held in pclk registers while the request is up,
# captured in clk once the synchronized request is seen
set held_request [get_cells {u_control.u_apb.write_clear* u_control.u_apb.write_address* u_control.u_apb.low_half* u_control.u_apb.high_half*}]
set request_capture [get_cells {u_control.u_handshake.write_address* u_control.u_handshake.write_data* u_control.u_handshake.write_pending* u_control.u_handshake.clear_pulse*}]
set_max_delay -ignore_clock_latency 678 -from $held_request -to $request_capture
set_false_path -hold -from $held_request -to $request_capture

# clk to pclk: acknowledge, load done, load activity and status bits
set core_to_apb [list \
  [first_stage u_control.u_apb.u_acknowledge_sync] \
  [first_stage u_control.u_apb.u_load_done_sync] \
  [first_stage u_control.u_apb.u_load_active_sync] \
  [first_stage u_control.u_apb.u_status_sync]]
foreach sync $core_to_apb {
  set_max_delay -ignore_clock_latency 678 -from [get_clocks clk] -to $sync
  set_false_path -hold -from [get_clocks clk] -to $sync
}

# clk to pclk: the overflow tile number, held in clk once latched and captured in
# pclk only while the synchronized POOL_OVERFLOW is high
set held_tile [get_cells {u_control.u_status.overflow_tile*}]
set tile_capture [get_cells {u_control.u_apb.overflow_tile_held*}]
set_max_delay -ignore_clock_latency 678 -from $held_tile -to $tile_capture
set_false_path -hold -from $held_tile -to $tile_capture
