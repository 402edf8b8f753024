# ============================================================================
# vbf_sky130.sdc
# Flat sky130 reference constraints, functional mode
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_core   -period 13.0208333 [get_ports clk_core]
create_clock -name clk_ingest -period 10.0       [get_ports clk_ingest]
create_clock -name clk_apb    -period 20.0       [get_ports clk_apb]

set_clock_uncertainty -setup 0.391 [get_clocks clk_core]
set_clock_uncertainty -setup 0.300 [get_clocks clk_ingest]
set_clock_uncertainty -setup 0.600 [get_clocks clk_apb]
set_clock_uncertainty -hold  0.050 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The OpenRAM macros have a typical view only, so they take 10% in place of
# the 5% of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# ============================================================================
# Mode
# ============================================================================

# Functional mode keeps the reset synchronizers in the reset path.
set_case_analysis 0 [get_ports test_mode]

# Functional mode holds the shift enable low, so every flop takes its data
# input and the channel gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Drive and load
# ============================================================================

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl

set core_edge   [at_mean_arrival clk_core]
set ingest_edge [at_mean_arrival clk_ingest]
set apb_edge    [at_mean_arrival clk_apb]

# Ingest stream
set ingest_inputs [get_ports {ingest_tdata* ingest_tvalid ingest_tlast}]
set_input_delay  {*}$ingest_edge -max 4.5 $ingest_inputs
set_input_delay  {*}$ingest_edge -min 0.0 $ingest_inputs
set_output_delay {*}$ingest_edge -max 4.5 [get_ports ingest_tready]
set_output_delay {*}$ingest_edge -min 0.0 [get_ports ingest_tready]

# Raw-capture bus
set_input_delay  {*}$ingest_edge -max 5.5 [get_ports raw_in_*]
set_input_delay  {*}$ingest_edge -min 0.0 [get_ports raw_in_*]
set_output_delay {*}$ingest_edge -max 5.5 [get_ports raw_out_*]
set_output_delay {*}$ingest_edge -min 0.0 [get_ports raw_out_*]

# Partial voxel stream
set partial_inputs [get_ports {partial_tdata* partial_tvalid partial_tlast}]
set_input_delay  {*}$core_edge -max 4.0 $partial_inputs
set_input_delay  {*}$core_edge -min 0.0 $partial_inputs
set_output_delay {*}$core_edge -max 4.5 [get_ports partial_tready]
set_output_delay {*}$core_edge -min 0.0 [get_ports partial_tready]

# Voxel stream
set voxel_outputs [get_ports {voxel_tdata* voxel_tvalid voxel_tlast}]
set_input_delay  {*}$core_edge -max 4.0 [get_ports voxel_tready]
set_input_delay  {*}$core_edge -min 0.0 [get_ports voxel_tready]
set_output_delay {*}$core_edge -max 4.5 $voxel_outputs
set_output_delay {*}$core_edge -min 0.0 $voxel_outputs

# APB and interrupt
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay  {*}$apb_edge -max 9.0 $apb_inputs
set_input_delay  {*}$apb_edge -min 0.0 $apb_inputs
set_output_delay {*}$apb_edge -max 9.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs

# Test ports, timed against clk_apb because only the shift budget applies
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay  {*}$apb_edge -max 10.0 $test_inputs
set_input_delay  {*}$apb_edge -min 0.0  $test_inputs
set_output_delay {*}$apb_edge -max 10.0 [get_ports scan_out*]
set_output_delay {*}$apb_edge -min 0.0  [get_ports scan_out*]

# ============================================================================
# Resets
# ============================================================================

# The raw resets are asynchronous. The input delay of zero only anchors the
# bounds below.
set_input_delay -clock clk_core   0.0 [get_ports rst_core_n]
set_input_delay -clock clk_ingest 0.0 [get_ports rst_ingest_n]
set_input_delay -clock clk_apb    0.0 [get_ports rst_apb_n]

# The core reset also sets the core-in-reset flop of clk_apb, and the
# shorter core period bounds both.
set_max_delay 13.0208333 -ignore_clock_latency -from [get_ports rst_core_n]

# Assertion must reach the ingest synchronizers within one ingest cycle.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_ingest_n]

# Assertion must reach the APB synchronizer within one APB cycle.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_apb_n]

# Release is resynchronized in every domain, so no raw reset has a hold
# requirement.
set_false_path -hold -from [get_ports {rst_core_n rst_ingest_n rst_apb_n}]

# ============================================================================
# Crossings
# ============================================================================

# The three clocks are asynchronous. Every crossing is a two-flop
# synchronizer or data held still by a four-phase handshake, so each path is
# bounded to one period of the receiving clock and has no hold check.

# Start request, settings snapshot and table request into clk_core
set_max_delay 13.0208333 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]

# No hold check across the asynchronous APB to core crossing
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]

# Acknowledges, busy, pass result and table read data into clk_apb
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]

# No hold check across the asynchronous core to APB crossing
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]

# Loaded level into clk_core
set_max_delay 13.0208333 -ignore_clock_latency -from [get_clocks clk_ingest] -to [get_clocks clk_core]

# No hold check across the asynchronous ingest to core crossing
set_false_path -hold -from [get_clocks clk_ingest] -to [get_clocks clk_core]

# Busy level into clk_ingest
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ingest]

# No hold check across the asynchronous core to ingest crossing
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ingest]
