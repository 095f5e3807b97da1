# rir_tile constraints (ps, fF)
#
# A mode file sets sdc_mode to func or shift before sourcing this one. Without it the
# layout flow gets the functional clock with scan_en and test_mode left free, so that
# repair also sees the shift paths for hold.

if {![info exists sdc_mode]} {
  set sdc_mode layout
}

# Clock
if {$sdc_mode eq "shift"} {
  set clock_period 5000
} else {
  set clock_period 678
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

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
# The top drives every tile input from a register through a buffer of at most
# drive 4 and captures every output in a register a short wire away.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# Each side of the tile edge gets 40% of the period. The top launches the broadcast
# from registers in the spine and captures the results in registers there, so its
# share holds a clock-to-output and the channel wire, and the tile's share holds
# the port buffer and the wire to the edge register. The remaining 20% covers
# uncertainty and the skew between the two clock trees.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_budget [expr {0.4 * $clock_period}]

# Coefficient bus
set coefficient_inputs [get_ports {coef_load coef_addr[*] coef_data[*]}]
set_input_delay {*}$outside -max $port_budget $coefficient_inputs
set_input_delay {*}$outside -min 0 $coefficient_inputs

# Segment broadcast
set segment_inputs [get_ports {seg_valid seg_row[*] seg_last seg_data[*]}]
set_input_delay {*}$outside -max $port_budget $segment_inputs
set_input_delay {*}$outside -min 0 $segment_inputs

# Reset, registered in the top
set_input_delay {*}$outside -max $port_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Results
set result_outputs [get_ports {mag_valid mag_data[*]}]
set_output_delay {*}$outside -max $port_budget $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# Scan and test pins
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $port_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $port_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
