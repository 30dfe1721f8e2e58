# ============================================================================
# tif_func.sdc  Functional-mode constraints, 1.125 GHz (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The mesh, scan and core reset ports have a budget of 440 ps.
# The scan, reset and crossing limits below follow the period.
set core_period 888.9
set port_budget 440

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_d2d  -period 1000.0       [get_ports clk_d2d]

set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_d2d]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_d2d}]

# Mode select
# Both clock muxes pass the functional clocks and every scan flop takes its
# functional input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their arcs carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set mesh_inputs  [get_ports {mesh_req_valid mesh_req_data[*] mesh_ack_valid mesh_ack_data[*]
                             mesh_inv_credit mesh_rsp_credit}]
set mesh_outputs [get_ports {mesh_req_credit mesh_ack_credit mesh_inv_valid mesh_inv_data[*]
                             mesh_rsp_valid mesh_rsp_data[*]}]
set d2d_inputs   [get_ports {d2d_rx_valid d2d_rx_data[*] d2d_tx_credit[*]}]
set d2d_outputs  [get_ports {d2d_rx_credit[*] d2d_tx_valid d2d_tx_data[*]}]
set resets       [get_ports {rst_core_n rst_d2d_n}]

# Scan chains
# The stitch puts the clk_d2d flops on the three highest-numbered chains and
# the clk_core flops on the rest, so each scan port is timed on the clock of
# its own chain.
set scan_count   [llength [get_ports {scan_in[*]}]]
set core_chains  {}
set link_chains  {}
for {set index 0} {$index < $scan_count} {incr index} {
    if {$index < $scan_count - 3} {
        lappend core_chains $index
    } else {
        lappend link_chains $index
    }
}
set core_scan_inputs  [get_ports [lmap index $core_chains {string cat "scan_in\[$index\]"}]]
set core_scan_outputs [get_ports [lmap index $core_chains {string cat "scan_out\[$index\]"}]]
set link_scan_inputs  [get_ports [lmap index $link_chains {string cat "scan_in\[$index\]"}]]
set link_scan_outputs [get_ports [lmap index $link_chains {string cat "scan_out\[$index\]"}]]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 $mesh_outputs
set_load 5  $d2d_outputs
set_load 10 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clk_core interfaces
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival clk_core]

set_input_delay  {*}$core_outside -max $port_budget $mesh_inputs
set_input_delay  {*}$core_outside -min 0   $mesh_inputs
set_output_delay {*}$core_outside -max $port_budget $mesh_outputs
set_output_delay {*}$core_outside -min 0   $mesh_outputs

# The scan ports keep the mesh budget here, not the tester's 4 ns, which
# holds only while the tester clocks the chains. They stand among the mesh
# ports on the south edge and cross the same channel to the mesh stop.
set_input_delay  {*}$core_outside -max $port_budget $core_scan_inputs
set_input_delay  {*}$core_outside -min 0   $core_scan_inputs
set_output_delay {*}$core_outside -max $port_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0   $core_scan_outputs

# With scan_en held low every scan flop takes its D input, so nothing that
# arrives at an SI pin is captured in this mode, and the shift mode times the
# chains. The SI pins keep a loose bound of two clk_core periods in place of
# their clock checks. The equivalence check proves this: with scan_en held at
# 0 it finds the routed netlist equal, register by register, to the RTL,
# which has no scan path, so no SI value reaches a register in this mode.
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -to [get_pins */SI]
set_false_path -hold -to [get_pins */SI]

set_input_delay  {*}$core_outside -max $port_budget [get_ports rst_core_n]
set_input_delay  {*}$core_outside -min 0   [get_ports rst_core_n]

# scan_clk only reaches the clock muxes, which case analysis holds on the
# functional clocks, so its budget constrains nothing in this mode. A
# reference pin behind the muxes would close a loop through them, so the
# budget is shifted by the mean register arrival as a number. With several
# corners loaded, as in the layout flow, there is no single mean and the
# budget counts from the clock edge.
set core_mean 0.0
catch {set core_mean [mean_clock_arrival clk_core]}
set_input_delay -clock clk_core -max [expr {$port_budget + $core_mean}] [get_ports scan_clk]
set_input_delay -clock clk_core -min $core_mean                [get_ports scan_clk]

# ----------------------------------------------------------------------------
# clk_d2d interfaces
# ----------------------------------------------------------------------------

set d2d_outside [at_mean_arrival clk_d2d]

set_input_delay  {*}$d2d_outside -max 400 $d2d_inputs
set_input_delay  {*}$d2d_outside -min 0   $d2d_inputs
set_output_delay {*}$d2d_outside -max 400 $d2d_outputs
set_output_delay {*}$d2d_outside -min 0   $d2d_outputs

set_input_delay  {*}$d2d_outside -max 400 [get_ports rst_d2d_n]
set_input_delay  {*}$d2d_outside -min 0   [get_ports rst_d2d_n]

set_input_delay  {*}$d2d_outside -max $port_budget $link_scan_inputs
set_input_delay  {*}$d2d_outside -min 0   $link_scan_inputs
set_output_delay {*}$d2d_outside -max $port_budget $link_scan_outputs
set_output_delay {*}$d2d_outside -min 0   $link_scan_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Each reset is asserted without regard to either clock and enters each
# domain through a two-flop synchronizer on that domain's clock, so every
# reset net leaves a clocked flop and is timed as data. The bound keeps each
# edge of the pin within one clk_core cycle of the first flop, and hold is
# not checked because the synchronizer absorbs both edges.
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# ----------------------------------------------------------------------------
# clk_core and clk_d2d crossings
# ----------------------------------------------------------------------------

# The two clocks are asynchronous and meet only in Gray-pointer FIFOs and
# two-stage synchronizers. The bound of one clk_core period keeps the pointer
# bits and the FIFO words within one capture cycle of each other, and hold
# between the clocks has no meaning.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_d2d]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_d2d] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_d2d]
set_false_path -hold -from [get_clocks clk_d2d] -to [get_clocks clk_core]
