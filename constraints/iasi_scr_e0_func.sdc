# ----------------------------------------------------------------------
# iasi_scr_e0_func.sdc
# Functional mode constraints of the E0 speed grade
# ----------------------------------------------------------------------

# Times in ps, capacitances in fF

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk      -period 769.2 [get_ports clk]
create_clock -name ring_clk -period 5000  [get_ports ring_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the resets and clock gates act as in the mission
set_case_analysis 0 [get_ports scan_mode]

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

# The timing views are written without a port driver, because the model
# would count it into every arc and the parent adds its own
if {!([info exists ::skip_driving_cell] && $::skip_driving_cell)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------

# The parent keeps the same share of each cycle as at 833.3 ps: 39.6%
# for the header and result, 50.4% for the install and completion ports

# header
set header_ports [get_ports {hdr_valid hdr_data[*]}]
set_input_delay {*}$core_arrival -max 305 $header_ports
set_input_delay {*}$core_arrival -min 0   $header_ports

# result
set result_ports [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_arrival -max 305 $result_ports
set_output_delay {*}$core_arrival -min 0   $result_ports

# install
set install_inputs  [get_ports inst_ready]
set install_outputs [get_ports {inst_valid inst_data[*]}]
set_input_delay  {*}$core_arrival -max 388 $install_inputs
set_input_delay  {*}$core_arrival -min 0   $install_inputs
set_output_delay {*}$core_arrival -max 388 $install_outputs
set_output_delay {*}$core_arrival -min 0   $install_outputs

# completion
set completion_ports [get_ports {cmpl_valid cmpl_data[*]}]
set_input_delay {*}$core_arrival -max 388 $completion_ports
set_input_delay {*}$core_arrival -min 0   $completion_ports

# ----------------------------------------------------------------------
# Ring clock interfaces
# ----------------------------------------------------------------------

set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring_arrival -max 2000 $ring_inputs
set_input_delay  {*}$ring_arrival -min 0    $ring_inputs
set_output_delay {*}$ring_arrival -max 2000 $ring_outputs
set_output_delay {*}$ring_arrival -min 0    $ring_outputs

# ----------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------

# The scan ports are timed in shift only. Here the tester holds them, and
# scan_en deselects every scan input, so they are bounded like asynchronous
# pins to one core cycle.
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_max_delay 769 -ignore_clock_latency -from $scan_inputs
set_max_delay 769 -ignore_clock_latency -to   $scan_outputs
# A held scan port has no hold relation with either clock
set_false_path -hold -from $scan_inputs
# The scan outputs are strobed only while shifting
set_false_path -hold -to $scan_outputs

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# rst_n is asynchronous and reaches only the clear pins of the core reset
# synchronizer, so the path is bounded to one core cycle
set_max_delay 769 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer resolves the release of rst_n, so no hold relation exists
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asynchronous and reaches only the clear pins of the ring
# reset synchronizer, so the path is bounded to one core cycle
set_max_delay 769 -ignore_clock_latency -from [get_ports ring_rst_n]
# The synchronizer resolves the release of ring_rst_n, so no hold relation exists
set_false_path -hold -from [get_ports ring_rst_n]

# ----------------------------------------------------------------------
# Ring to core crossings
# ----------------------------------------------------------------------

# Ring words reach the core behind a four-phase handshake whose request is
# synchronized in two core cycles, so held data and the request are bounded to one core cycle
set_max_delay 769 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The handshake keeps ring data stable around every core sample, so no hold relation exists
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The acknowledge and the response travel back the same way and are
# synchronized in two ring cycles, so they are bounded to one core cycle as well
set_max_delay 769 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The handshake keeps core data stable around every ring sample, so no hold relation exists
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
