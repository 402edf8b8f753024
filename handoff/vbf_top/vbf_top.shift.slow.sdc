# ============================================================================
# vbf_top.shift.slow.sdc
# Top-level constraints, scan shift mode, slow corner
# ============================================================================

# Written by scripts/handoff.py from flow/constraints/vbf_top.shift.sdc

# ============================================================================
# Clocks
# ============================================================================

# The tester runs every clock port at 25 MHz during shift.
create_clock -name clk_core   -period 40.0 [get_ports clk_core]
create_clock -name clk_ingest -period 40.0 [get_ports clk_ingest]
create_clock -name clk_apb    -period 40.0 [get_ports clk_apb]

set_clock_uncertainty -setup 1.200 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ============================================================================
# Mode
# ============================================================================

# Shift holds the reset bypass on, so the raw reset ports drive every flop.
set_case_analysis 1 [get_ports test_mode]

# Shift enable selects the scan input of every flop and opens the channel
# clock gates.
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Drive and load
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

# The tester takes 10 ns of the 40 ns shift cycle on every port.

# Each budget counts from the clock's arrival at a reference register
# near the mean of its registers, at this corner. The arrival is added
# to every input delay and taken off every output delay below, so
# each delay counts from the clock port, and the clocks are
# propagated through the built tree.
set_propagated_clock [all_clocks]

# Reference registers at the slow corner (arrival, ns)
#   clk_core    u_voxel_fifo/head_data[13]$_DFFE_PP_/CLK  early 3.6753  late 4.0621  mean of all 3.8691
#   clk_ingest  u_raw_west/out_data[0]$_DFF_P_/CLK  early 2.8907  late 3.1950  mean of all 3.0431
#   clk_apb     u_apb_regs/tx0[2]$_DFFE_PN0P_/CLK  early 1.7266  late 1.9083  mean of all 1.8175

# Ingest stream and raw-capture bus, clk_ingest
set ingest_inputs  [get_ports {ingest_tdata* ingest_tvalid ingest_tlast raw_in_*}]
set ingest_outputs [get_ports {ingest_tready raw_out_*}]
set_input_delay  -clock clk_ingest -max 13.1950 $ingest_inputs
set_input_delay  -clock clk_ingest -min 2.8907 $ingest_inputs
set_output_delay -clock clk_ingest -max 6.8050 $ingest_outputs
set_output_delay -clock clk_ingest -min -2.8907 $ingest_outputs

# Voxel streams, clk_core
set core_inputs  [get_ports {partial_tdata* partial_tvalid partial_tlast voxel_tready scan_en test_mode}]
set core_outputs [get_ports {partial_tready voxel_tdata* voxel_tvalid voxel_tlast}]
set_input_delay  -clock clk_core -max 14.0621 $core_inputs
set_input_delay  -clock clk_core -min 3.6753 $core_inputs
set_output_delay -clock clk_core -max 5.9379 $core_outputs
set_output_delay -clock clk_core -min -3.6753 $core_outputs

# APB and interrupt, clk_apb
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay  -clock clk_apb -max 11.9083 $apb_inputs
set_input_delay  -clock clk_apb -min 1.7266 $apb_inputs
set_output_delay -clock clk_apb -max 8.0917 $apb_outputs
set_output_delay -clock clk_apb -min -1.7266 $apb_outputs

# Scan chains, one domain a chain, so each port is timed against every clock
# clk_core
set_input_delay  -clock clk_core -add_delay -max 14.0621 [get_ports scan_in*]
set_input_delay  -clock clk_core -add_delay -min 3.6753 [get_ports scan_in*]
set_output_delay -clock clk_core -add_delay -max 5.9379 [get_ports scan_out*]
set_output_delay -clock clk_core -add_delay -min -3.6753 [get_ports scan_out*]
# clk_ingest
set_input_delay  -clock clk_ingest -add_delay -max 13.1950 [get_ports scan_in*]
set_input_delay  -clock clk_ingest -add_delay -min 2.8907 [get_ports scan_in*]
set_output_delay -clock clk_ingest -add_delay -max 6.8050 [get_ports scan_out*]
set_output_delay -clock clk_ingest -add_delay -min -2.8907 [get_ports scan_out*]
# clk_apb
set_input_delay  -clock clk_apb -add_delay -max 11.9083 [get_ports scan_in*]
set_input_delay  -clock clk_apb -add_delay -min 1.7266 [get_ports scan_in*]
set_output_delay -clock clk_apb -add_delay -max 8.0917 [get_ports scan_out*]
set_output_delay -clock clk_apb -add_delay -min -1.7266 [get_ports scan_out*]

# ============================================================================
# Resets
# ============================================================================

# The tester holds the resets inactive during shift. The input delay of zero
# only anchors the bounds below.
set_input_delay -clock clk_core   0.0 [get_ports rst_core_n]
set_input_delay -clock clk_ingest 0.0 [get_ports rst_ingest_n]
set_input_delay -clock clk_apb    0.0 [get_ports rst_apb_n]

# Through the bypass a reset reaches every flop of its domain, within one
# shift cycle.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_ingest_n rst_apb_n}]

# Release happens only between patterns, so the raw resets have no hold
# requirement.
set_false_path -hold -from [get_ports {rst_core_n rst_ingest_n rst_apb_n}]

# ============================================================================
# Crossings
# ============================================================================

# The clock ports stay asynchronous in shift. A chain never leaves its
# domain, so the only crossings left are the functional ones and the scan
# ports timed against every clock. Each is bounded to one shift cycle and has
# no hold check.

# APB into core
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]

# No hold check from APB into core
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]

# Core into APB
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]

# No hold check from core into APB
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]

# Ingest into core
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_ingest] -to [get_clocks clk_core]

# No hold check from ingest into core
set_false_path -hold -from [get_clocks clk_ingest] -to [get_clocks clk_core]

# Core into ingest
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ingest]

# No hold check from core into ingest
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ingest]

# Ingest into APB, through the scan ports only
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_ingest] -to [get_clocks clk_apb]

# No hold check from ingest into APB
set_false_path -hold -from [get_clocks clk_ingest] -to [get_clocks clk_apb]

# APB into ingest, through the scan ports only
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_ingest]

# No hold check from APB into ingest
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_ingest]
