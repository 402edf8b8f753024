# ============================================================================
# vbf_top.func.slow.sdc
# Top-level constraints, functional mode, slow corner
# ============================================================================

# Written by scripts/handoff.py from flow/constraints/vbf_top.func.sdc

# IHP constraints that differ from the sky130 reference
#
# Trace bank read. RM_IHPSG13_2P_1024x32 gives DOUT a full cycle after the
#   rising B_CLK (7.41 to 7.55 ns at the slow corner), so the read is timed
#   as an ordinary one-cycle path into the capture flops at the DOUT pins and
#   needs no exception. The sky130 macros drive their data after the falling
#   edge, which their Liberty models as a half-cycle read.
# Geometry table read. RM_IHPSG13_1P_64x64 is read in one full cycle of
#   clk_core like the bank. The sky130 pair also reads after the falling
#   edge, which leaves the seed engine more of the cycle there.
# Core period. 9.765625 ns (102.4 MHz) against 13.0208333 ns (76.8 MHz),
#   because the IHP build runs the core at four times the 25.6 MSPS sample
#   rate, where the reference ran it at three times.
# Setup uncertainty. 3% of each period, so 0.293 ns on clk_core against
#   0.391 ns in the reference.
# Core crossings. Bounded to 9.765625 ns into clk_core against 13.0208333 ns,
#   because the bound follows the receiving period.
# Macro derate. The IHP SRAMs have slow and fast views and take the 5%
#   derate of the cells, while the sky130 SRAMs have a typical view only and
#   take 10%.
# Partition ports. The four partitions are hardened blocks with their own
#   budgets, while the reference is one flat netlist with no inner ports.
# Drive. sg13g2_buf_2 in place of sky130_fd_sc_hd__buf_2, the same strength
#   in each kit.

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_core   -period 9.765625 [get_ports clk_core]
create_clock -name clk_ingest -period 10.0     [get_ports clk_ingest]
create_clock -name clk_apb    -period 20.0     [get_ports clk_apb]

set_clock_uncertainty -setup 0.293 [get_clocks clk_core]
set_clock_uncertainty -setup 0.300 [get_clocks clk_ingest]
set_clock_uncertainty -setup 0.600 [get_clocks clk_apb]
set_clock_uncertainty -hold  0.050 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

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

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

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

# Ingest stream, west edge
set ingest_inputs [get_ports {ingest_tdata* ingest_tvalid ingest_tlast}]
set_input_delay  -clock clk_ingest -max 7.6950 $ingest_inputs
set_input_delay  -clock clk_ingest -min 2.8907 $ingest_inputs
set_output_delay -clock clk_ingest -max 1.3050 [get_ports ingest_tready]
set_output_delay -clock clk_ingest -min -2.8907 [get_ports ingest_tready]

# Raw-capture bus, west in and east out
set_input_delay  -clock clk_ingest -max 8.6950 [get_ports raw_in_*]
set_input_delay  -clock clk_ingest -min 2.8907 [get_ports raw_in_*]
set_output_delay -clock clk_ingest -max 2.3050 [get_ports raw_out_*]
set_output_delay -clock clk_ingest -min -2.8907 [get_ports raw_out_*]

# Partial voxel stream, east edge
set partial_inputs [get_ports {partial_tdata* partial_tvalid partial_tlast}]
set_input_delay  -clock clk_core -max 8.0621 $partial_inputs
set_input_delay  -clock clk_core -min 3.6753 $partial_inputs
set_output_delay -clock clk_core -max 0.4379 [get_ports partial_tready]
set_output_delay -clock clk_core -min -3.6753 [get_ports partial_tready]

# Voxel stream, east edge
set voxel_outputs [get_ports {voxel_tdata* voxel_tvalid voxel_tlast}]
set_input_delay  -clock clk_core -max 8.0621 [get_ports voxel_tready]
set_input_delay  -clock clk_core -min 3.6753 [get_ports voxel_tready]
set_output_delay -clock clk_core -max 0.4379 $voxel_outputs
set_output_delay -clock clk_core -min -3.6753 $voxel_outputs

# APB and interrupt, north edge
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay  -clock clk_apb -max 10.9083 $apb_inputs
set_input_delay  -clock clk_apb -min 1.7266 $apb_inputs
set_output_delay -clock clk_apb -max 7.0917 $apb_outputs
set_output_delay -clock clk_apb -min -1.7266 $apb_outputs

# Test ports, each chain on its own clock. Chains 4p to 4p+2 of partition p
# and chains 17 and 18 of the top hold clk_core flops, chains 4p+3 and 19
# clk_ingest flops and chain 16 clk_apb flops, as the place stages stitch
# them. The functional budget is that of the stream ports.
set core_scan_in    {}
set core_scan_out   {}
set ingest_scan_in  {}
set ingest_scan_out {}
foreach chain {0 1 2 4 5 6 8 9 10 12 13 14 17 18} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
foreach chain {3 7 11 15 19} {
  lappend ingest_scan_in  "scan_in\[$chain\]"
  lappend ingest_scan_out "scan_out\[$chain\]"
}
set core_test [get_ports [concat $core_scan_in scan_en test_mode]]
set_input_delay  -clock clk_core   -max 8.5621 $core_test
set_input_delay  -clock clk_core   -min 3.6753 $core_test
set_output_delay -clock clk_core   -max 0.4379 [get_ports $core_scan_out]
set_output_delay -clock clk_core   -min -3.6753 [get_ports $core_scan_out]
set_input_delay  -clock clk_ingest -max 7.6950 [get_ports $ingest_scan_in]
set_input_delay  -clock clk_ingest -min 2.8907 [get_ports $ingest_scan_in]
set_output_delay -clock clk_ingest -max 1.3050 [get_ports $ingest_scan_out]
set_output_delay -clock clk_ingest -min -2.8907 [get_ports $ingest_scan_out]
set_input_delay  -clock clk_apb    -max 6.4083 [get_ports {scan_in[16]}]
set_input_delay  -clock clk_apb    -min 1.7266 [get_ports {scan_in[16]}]
set_output_delay -clock clk_apb    -max 2.5917 [get_ports {scan_out[16]}]
set_output_delay -clock clk_apb    -min -1.7266 [get_ports {scan_out[16]}]

# Functional mode holds scan_en at 0, so every scan flop loads its
# functional input and a scan input reaches only scan-data pins that no
# flop captures: scan inputs are not timed for setup in this mode, and
# shift mode times them. Hold stays, as on every clocked port. The
# testbench asserts scan_en and test_mode low through every functional run.
set_false_path -setup -from [get_ports scan_in*]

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
set_max_delay 9.765625 -ignore_clock_latency -from [get_ports rst_core_n]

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
# bounded to one period of the receiving clock, which lets held data settle
# before the synchronized strobe uses it, and has no hold check.

# Start request, settings snapshot and table request into clk_core
set_max_delay 9.765625 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]

# No hold check across the asynchronous APB to core crossing
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]

# Acknowledges, busy, pass result and table read data into clk_apb
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]

# No hold check across the asynchronous core to APB crossing
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]

# Loaded level into clk_core
set_max_delay 9.765625 -ignore_clock_latency -from [get_clocks clk_ingest] -to [get_clocks clk_core]

# No hold check across the asynchronous ingest to core crossing
set_false_path -hold -from [get_clocks clk_ingest] -to [get_clocks clk_core]

# Busy level into clk_ingest
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ingest]

# No hold check across the asynchronous core to ingest crossing
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ingest]
