# ----------------------------------------------------------------------------
# func.sdc      Functional mode constraints of sched_pair
# ----------------------------------------------------------------------------
# Times in ps, capacitance in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

create_clock -name ring_clk -period 20000 [get_ports ring_clk]
set_clock_uncertainty -setup 100 [get_clocks ring_clk]
set_clock_uncertainty -hold  8   [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# The clocks are asynchronous. Every path between them is either a synchronizer
# input (apply request and acknowledge, log valid, reload request) or a
# quasi-static bus (update stages, log fields) that holds for at least one ring
# cycle before the synchronized strobe that samples it. One core period bounds
# the skew between the bits of such a bus, so the bound is kept and only hold,
# which has no meaning between unrelated edges, is removed.

# Ring to core
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Core to ring
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off in the functional mode, so every scan mux selects its
# functional input and every clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The clock ports have the same driver as the data inputs, so the tree's
# first stage sees a real input slew.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The payload macro has a typical Liberty view only, so its own delays carry
# twice the derate of the cells to cover the slow and fast corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Request channel
set request_inputs [get_ports {req_valid req_data[*] req_ecc[*]}]
set_input_delay  {*}$core_outside -max 555 $request_inputs
set_input_delay  {*}$core_outside -min 0   $request_inputs
set_output_delay {*}$core_outside -max 555 [get_ports req_ready]
set_output_delay {*}$core_outside -min 0   [get_ports req_ready]

# DFI command and data enables
set dfi_outputs [get_ports {dfi_a_* dfi_b_*}]
set_output_delay {*}$core_outside -max 390 $dfi_outputs
set_output_delay {*}$core_outside -min 0   $dfi_outputs

# Issue sideband and fault pair
set sideband_outputs [get_ports {issue_* fault_flag fault_flag_n}]
set_output_delay {*}$core_outside -max 445 $sideband_outputs
set_output_delay {*}$core_outside -min 0   $sideband_outputs

# Register ring
set ring_inputs  [get_ports {ring_in ring_shift ring_update}]
set ring_outputs [get_ports {ring_out ring_ready}]
set_input_delay  {*}$ring_outside -max 8000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 8000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# Scan ports carry no function in this mode. They keep the request channel's
# half period outside, against their chain's clock, so the first and last flop
# of each chain stay timed like any other port register. The last chain holds
# the register ring and shifts on ring_clk (shift.sdc).
set ring_chain  23
set core_chains {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend core_chains $chain
}
set core_scan_inputs  [get_ports [lmap chain $core_chains {string cat "scan_in\[$chain\]"}]]
set core_scan_outputs [get_ports [lmap chain $core_chains {string cat "scan_out\[$chain\]"}]]
set_input_delay  {*}$core_outside -max 555 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0   $core_scan_inputs
set_output_delay {*}$core_outside -max 555 $core_scan_outputs
set_output_delay {*}$core_outside -min 0   $core_scan_outputs

set ring_scan_inputs  [get_ports "scan_in\[$ring_chain\]"]
set ring_scan_outputs [get_ports "scan_out\[$ring_chain\]"]
set_input_delay  {*}$ring_outside -max 555 $ring_scan_inputs
set_input_delay  {*}$ring_outside -min 0   $ring_scan_inputs
set_output_delay {*}$ring_outside -max 555 $ring_scan_outputs
set_output_delay {*}$ring_outside -min 0   $ring_scan_outputs

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------
# thermal_throttle enters a two-flop synchronizer and each reset enters its own
# reset synchronizer, so no edge of theirs is related to a clock. Each keeps a
# bound of one period of the clock that samples it, and its hold check, which
# would compare unrelated edges, is removed.

# Sampled by core_clk
set_max_delay 1111 -ignore_clock_latency -from [get_ports {thermal_throttle core_rst_n}]
set_false_path -hold -from [get_ports {thermal_throttle core_rst_n}]

# Sampled by ring_clk
set_max_delay 20000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
