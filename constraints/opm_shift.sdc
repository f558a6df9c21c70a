# ==============================================================================
# opm_shift.sdc : scan shift mode constraints of opm
# ==============================================================================
# Times in ps, loads in fF. Every port budget is half the shift period.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Shift holds the scan enable high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Clock tree slew: 60 ps at TT times 1.06, the least ratio of SS to TT slew
# at the tree's pins, where the wire sets the edge at every corner.
set_max_transition -clock_path 63 [all_clocks]

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load 4  [get_ports {opd_req_ready opd_valid opd_data* opd_lanes* opd_stage* opd_radix* opd_bfly* wb_ready reg_ack reg_rdata* scan_out*}]
set_load 10 [get_ports {ls_req_ready ls_rsp_valid ls_rsp_data*}]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file has a typical view only, so its arcs get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set reg_edge  [at_mean_arrival reg_clk]

# ------------------------------------------------------------------------------
# clk: butterfly lanes, load/unload port and scan chains 0 to 14
# ------------------------------------------------------------------------------
set core_inputs  [get_ports {opd_req_valid wb_valid wb_data* ls_req_valid ls_req_write ls_req_addr* ls_req_data* ls_rsp_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {opd_req_ready opd_valid opd_data* opd_lanes* opd_stage* opd_radix* opd_bfly* wb_ready ls_req_ready ls_rsp_valid ls_rsp_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

set_input_delay  {*}$core_edge -max 5000 $core_inputs
set_input_delay  {*}$core_edge -min 0    $core_inputs
set_output_delay {*}$core_edge -max 5000 $core_outputs
set_output_delay {*}$core_edge -min 0    $core_outputs

# ------------------------------------------------------------------------------
# reg_clk: register port and scan chain 15
# ------------------------------------------------------------------------------
set register_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[15]}]
set register_outputs [get_ports {reg_ack reg_rdata* scan_out[15]}]

set_input_delay  {*}$reg_edge -max 5000 $register_inputs
set_input_delay  {*}$reg_edge -min 0    $register_inputs
set_input_delay  {*}$reg_edge -max 5000 -add_delay [get_ports scan_en]
set_input_delay  {*}$reg_edge -min 0    -add_delay [get_ports scan_en]
set_output_delay {*}$reg_edge -max 5000 $register_outputs
set_output_delay {*}$reg_edge -min 0    $register_outputs

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------
set_input_delay  {*}$core_edge -max 5000  [get_ports rst_n]
set_input_delay  {*}$core_edge -min 0     [get_ports rst_n]
set_input_delay  {*}$reg_edge  -max 5000  [get_ports reg_rst_n]
set_input_delay  {*}$reg_edge  -min 0     [get_ports reg_rst_n]

# Each reset is asserted asynchronously and enters the reset synchronizers of
# both domains, so its path is bounded to one period of its own clock.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n]

# ------------------------------------------------------------------------------
# Crossings between clk and reg_clk
# ------------------------------------------------------------------------------
# The clocks stay unrelated in shift. Functional crossings keep the bound of
# the functional mode, and no chain crosses between the clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
