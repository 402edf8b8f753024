# ============================================================================
# vbf_partition.shift.sdc
# Partition constraints, scan shift mode
# ============================================================================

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
source /opt/signoff/sdc.tcl

set core_edge   [at_mean_arrival clk_core]
set ingest_edge [at_mean_arrival clk_ingest]

# Functional ports, in their own domains
set core_inputs  [get_ports {seed_* ctl_* scan_en test_mode}]
set core_outputs [get_ports {sum_data* sum_valid}]
set_input_delay  {*}$core_edge   -max 10.0 $core_inputs
set_input_delay  {*}$core_edge   -min 0.0  $core_inputs
set_output_delay {*}$core_edge   -max 10.0 $core_outputs
set_output_delay {*}$core_edge   -min 0.0  $core_outputs
set_input_delay  {*}$ingest_edge -max 10.0 [get_ports wr_*]
set_input_delay  {*}$ingest_edge -min 0.0  [get_ports wr_*]

# Scan chains, one domain a chain, so each port is timed against both clocks
foreach edge [list $core_edge $ingest_edge] {
  set_input_delay  {*}$edge -add_delay -max 10.0 [get_ports scan_in*]
  set_input_delay  {*}$edge -add_delay -min 0.0  [get_ports scan_in*]
  set_output_delay {*}$edge -add_delay -max 10.0 [get_ports scan_out*]
  set_output_delay {*}$edge -add_delay -min 0.0  [get_ports scan_out*]
}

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
