# ----------------------------------------------------------------------
# iasi_scr_e0_shift.sdc
# Scan shift mode constraints of the E0 speed grade
# ----------------------------------------------------------------------

# Times in ps, capacitances in fF

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------

# Every scan flop takes its scan input while shifting
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers, and scan_en opens the clock gates
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have only a typical view, so they carry a wider derate
set sram_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ----------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------

# core chains 0 to 15 and the controls
set core_scan_inputs  [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay  {*}$core_arrival -max 4000 $core_scan_inputs
set_input_delay  {*}$core_arrival -min 0    $core_scan_inputs
set_output_delay {*}$core_arrival -max 4000 $core_scan_outputs
set_output_delay {*}$core_arrival -min 0    $core_scan_outputs

# ring chain
set ring_scan_inputs  [get_ports {scan_in[16]}]
set ring_scan_outputs [get_ports {scan_out[16]}]
set_input_delay  {*}$ring_arrival -max 4000 $ring_scan_inputs
set_input_delay  {*}$ring_arrival -min 0    $ring_scan_inputs
set_output_delay {*}$ring_arrival -max 4000 $ring_scan_outputs
set_output_delay {*}$ring_arrival -min 0    $ring_scan_outputs

# ----------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------

# The tester drives and strobes the functional ports with the scan ports
set core_inputs  [get_ports {hdr_valid hdr_data[*] inst_ready cmpl_valid cmpl_data[*]}]
set core_outputs [get_ports {res_valid res_data[*] inst_valid inst_data[*]}]
set_input_delay  {*}$core_arrival -max 4000 $core_inputs
set_input_delay  {*}$core_arrival -min 0    $core_inputs
set_output_delay {*}$core_arrival -max 4000 $core_outputs
set_output_delay {*}$core_arrival -min 0    $core_outputs

set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring_arrival -max 4000 $ring_inputs
set_input_delay  {*}$ring_arrival -min 0    $ring_inputs
set_output_delay {*}$ring_arrival -max 4000 $ring_outputs
set_output_delay {*}$ring_arrival -min 0    $ring_outputs

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# Test mode bypasses the reset synchronizers, so rst_n reaches every reset
# flop of the core directly. It is asynchronous to the shift clocks and
# bounded to one core cycle.
set_max_delay 769 -ignore_clock_latency -from [get_ports rst_n]
# The tester holds rst_n through each shift, so no hold relation exists
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n reaches every reset flop of the ring node the same way
set_max_delay 769 -ignore_clock_latency -from [get_ports ring_rst_n]
# The tester holds ring_rst_n through each shift, so no hold relation exists
set_false_path -hold -from [get_ports ring_rst_n]

# ----------------------------------------------------------------------
# Ring to core crossings
# ----------------------------------------------------------------------

# The two clocks stay unrelated in shift, and functional paths between them
# end at the handshake synchronizers, so they keep the functional bound
set_max_delay 769 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The handshake keeps ring data stable around every core sample, so no hold relation exists
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The acknowledge and the response are bounded the same way in the other direction
set_max_delay 769 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The handshake keeps core data stable around every ring sample, so no hold relation exists
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
