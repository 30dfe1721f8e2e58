# ============================================================================
# tif_shift.sdc  Scan shift constraints, 1.125 GHz (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]

set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# Mode select
# Both clock muxes pass scan_clk and every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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

set resets      [get_ports {rst_core_n rst_d2d_n}]
set data_inputs [get_ports {mesh_req_valid mesh_req_data[*] mesh_ack_valid mesh_ack_data[*]
                            mesh_inv_credit mesh_rsp_credit
                            d2d_rx_valid d2d_rx_data[*] d2d_tx_credit[*]
                            scan_in[*]}]
set outputs     [all_outputs]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 $outputs

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# scan_clk interfaces
# ----------------------------------------------------------------------------

set scan_outside [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_outside -max 4000 $data_inputs
set_input_delay  {*}$scan_outside -min 0    $data_inputs
set_output_delay {*}$scan_outside -max 4000 $outputs
set_output_delay {*}$scan_outside -min 0    $outputs

set_input_delay  {*}$scan_outside -max 4000 $resets
set_input_delay  {*}$scan_outside -min 0    $resets

# The functional clocks only reach the clock muxes, which case analysis holds
# on scan_clk, so their budget constrains nothing in this mode. A reference
# pin behind the muxes would close a loop through them, so the budget is
# shifted by the mean register arrival as a number. With several corners
# loaded, as in the layout flow, there is no single mean and the budget
# counts from the clock edge.
set scan_mean 0.0
catch {set scan_mean [mean_clock_arrival scan_clk]}
set_input_delay -clock scan_clk -max [expr {4000 + $scan_mean}] [get_ports {clk_core clk_d2d}]
set_input_delay -clock scan_clk -min $scan_mean                 [get_ports {clk_core clk_d2d}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# The resets stay asynchronous to the tester clock and reach the registers
# through the synchronizers' bypass. The bound of one scan_clk period keeps
# them within the shift cycle, and hold is not checked because the tester
# holds scan_clk still while a reset changes.
set_max_delay 10000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
