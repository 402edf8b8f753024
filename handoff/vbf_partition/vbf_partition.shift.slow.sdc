# ============================================================================
# vbf_partition.shift.slow.sdc
# Partition constraints, scan shift mode, slow corner
# ============================================================================

# Written by scripts/handoff.py from flow/constraints/vbf_partition.shift.sdc

# ============================================================================
# Clocks
# ============================================================================

# The tester runs every clock port at 25 MHz during shift.
create_clock -name clk_core   -period 40.0 [get_ports clk_core]
create_clock -name clk_ingest -period 40.0 [get_ports clk_ingest]

set_clock_uncertainty -setup 1.200 [get_clocks {clk_core clk_ingest}]
set_clock_uncertainty -hold  0.050 [get_clocks {clk_core clk_ingest}]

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
#   clk_core    g_channel[1].u_channel/u_weight/partial_high[17]$_DFF_P_/CLK  early 2.5061  late 2.7699  mean of all 2.6379
#   clk_ingest  u_word_builder/bank_data[22]$_DFFE_PP_/CLK  early 1.1165  late 1.2341  mean of all 1.1753

# Functional ports, in their own domains
set core_inputs  [get_ports {seed_* ctl_* scan_en test_mode}]
set core_outputs [get_ports {sum_data* sum_valid}]
set_input_delay  -clock clk_core   -max 12.7699 $core_inputs
set_input_delay  -clock clk_core   -min 2.5061 $core_inputs
set_output_delay -clock clk_core   -max 7.2301 $core_outputs
set_output_delay -clock clk_core   -min -2.5061 $core_outputs
set_input_delay  -clock clk_ingest -max 11.2341 [get_ports wr_*]
set_input_delay  -clock clk_ingest -min 1.1165 [get_ports wr_*]

# Scan chains, one domain a chain, so each port is timed against both clocks
# clk_core
set_input_delay  -clock clk_core -add_delay -max 12.7699 [get_ports scan_in*]
set_input_delay  -clock clk_core -add_delay -min 2.5061 [get_ports scan_in*]
set_output_delay -clock clk_core -add_delay -max 7.2301 [get_ports scan_out*]
set_output_delay -clock clk_core -add_delay -min -2.5061 [get_ports scan_out*]
# clk_ingest
set_input_delay  -clock clk_ingest -add_delay -max 11.2341 [get_ports scan_in*]
set_input_delay  -clock clk_ingest -add_delay -min 1.1165 [get_ports scan_in*]
set_output_delay -clock clk_ingest -add_delay -max 8.7659 [get_ports scan_out*]
set_output_delay -clock clk_ingest -add_delay -min -1.1165 [get_ports scan_out*]

# ============================================================================
# Resets
# ============================================================================

# The tester holds the resets inactive during shift. The input delay of zero
# only anchors the bounds below.
set_input_delay -clock clk_core   0.0 [get_ports rst_core_n]
set_input_delay -clock clk_ingest 0.0 [get_ports rst_ingest_n]

# Through the bypass a reset reaches every flop of its domain, within one
# shift cycle.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_ingest_n}]

# Release happens only between patterns, so the raw resets have no hold
# requirement.
set_false_path -hold -from [get_ports {rst_core_n rst_ingest_n}]
