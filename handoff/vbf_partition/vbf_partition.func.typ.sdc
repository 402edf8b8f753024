# ============================================================================
# vbf_partition.func.typ.sdc
# Partition constraints, functional mode, typ corner
# ============================================================================

# Written by scripts/handoff.py from flow/constraints/vbf_partition.func.sdc

# IHP constraints that differ from the sky130 reference
#
# Trace bank read. RM_IHPSG13_2P_1024x32 gives DOUT a full cycle after the
#   rising B_CLK (7.41 to 7.55 ns at the slow corner), so the read is timed
#   as an ordinary one-cycle path into the capture flops at the DOUT pins and
#   needs no exception. The sky130 macros drive their data after the falling
#   edge, which their Liberty models as a half-cycle read.
# Core period. 9.765625 ns (102.4 MHz) against 13.0208333 ns (76.8 MHz),
#   because the IHP build runs the core at four times the 25.6 MSPS sample
#   rate, where the reference ran it at three times.
# Setup uncertainty. 3% of each period, so 0.293 ns on clk_core against
#   0.391 ns in the reference.
# Macro derate. The IHP SRAMs have slow and fast views and take the 5%
#   derate of the cells, while the sky130 SRAMs have a typical view only and
#   take 10%.
# Port budgets. The partition is hardened here and gets its own budgets,
#   while the reference is one flat netlist with no partition ports.
# Drive. sg13g2_buf_2 in place of sky130_fd_sc_hd__buf_2, the same strength
#   in each kit.

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_core   -period 9.765625 [get_ports clk_core]
create_clock -name clk_ingest -period 10.0     [get_ports clk_ingest]

set_clock_uncertainty -setup 0.293 [get_clocks clk_core]
set_clock_uncertainty -setup 0.300 [get_clocks clk_ingest]
set_clock_uncertainty -hold  0.050 [get_clocks {clk_core clk_ingest}]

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

# Every input is registered at the partition edge and every output comes
# from a flop, while the spine has a flop and up to a millimetre of wire on
# its side. The spine is therefore given 60% of the period on both sides,
# and the partition keeps 40% for its port buffer and the edge register.

# Each budget counts from the clock's arrival at a reference register
# near the mean of its registers, at this corner. The arrival is added
# to every input delay and taken off every output delay below, so
# each delay counts from the clock port, and the clocks are
# propagated through the built tree.
set_propagated_clock [all_clocks]

# Reference registers at the typ corner (arrival, ns)
#   clk_core    g_channel[1].u_channel/g_leg[1].u_leg/term[28]$_DFFE_PP_/CLK  early 1.5847  late 1.7515  mean of all 1.6682
#   clk_ingest  u_word_builder/bank_data[22]$_DFFE_PP_/CLK  early 0.7032  late 0.7772  mean of all 0.7399

# Seed bus and voxel control, clk_core
set core_inputs [get_ports {seed_* ctl_*}]
set_input_delay -clock clk_core -max 7.6105 $core_inputs
set_input_delay -clock clk_core -min 1.5847 $core_inputs

# Channel sum, clk_core
set core_outputs [get_ports {sum_data* sum_valid}]
set_output_delay -clock clk_core -max 4.1075 $core_outputs
set_output_delay -clock clk_core -min -1.5847 $core_outputs

# Ingest writes, clk_ingest
set ingest_inputs [get_ports {wr_*}]
set_input_delay -clock clk_ingest -max 6.7772 $ingest_inputs
set_input_delay -clock clk_ingest -min 0.7032 $ingest_inputs

# Scan chains on their own clocks: chains 0 to 2 hold clk_core flops and
# chain 3 the clk_ingest flops, as the place stage stitches them. A scan
# input reaches only scan-data pins, which shift mode times, and in this mode
# it gets 3.0 ns from the top, whose chain hop into the partition is a short
# wire from a flop or a port buffer. The rest of the period is left to the
# delay cells that shift-mode hold needs at the first flop of each chain.
set core_scan   [get_ports {scan_en test_mode}]
set core_chain  [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay  -clock clk_core -max 7.6105 $core_scan
set_input_delay  -clock clk_core -min 1.5847 $core_scan
set_input_delay  -clock clk_core -max 4.7515 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay  -clock clk_core -min 1.5847 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay -clock clk_core -max 4.1075 $core_chain
set_output_delay -clock clk_core -min -1.5847 $core_chain
set_input_delay  -clock clk_ingest -max 3.7772 [get_ports {scan_in[3]}]
set_input_delay  -clock clk_ingest -min 0.7032 [get_ports {scan_in[3]}]
set_output_delay -clock clk_ingest -max 5.2228 [get_ports {scan_out[3]}]
set_output_delay -clock clk_ingest -min -0.7032 [get_ports {scan_out[3]}]

# Functional mode holds scan_en at 0, so every scan flop loads its
# functional input and a scan input reaches only scan-data pins that no
# flop captures: scan inputs are not timed for setup in this mode, and
# shift mode times them. Hold stays, as on every clocked port. The
# testbench asserts scan_en and test_mode low through every functional run.
set_false_path -setup -from [get_ports scan_in*]

# ============================================================================
# Resets
# ============================================================================

# The raw resets are asynchronous and reach only the clear pins of their
# synchronizers. The input delay of zero only anchors the bounds below.
set_input_delay -clock clk_core   0.0 [get_ports rst_core_n]
set_input_delay -clock clk_ingest 0.0 [get_ports rst_ingest_n]

# Assertion must reach both synchronizer stages within one core cycle.
set_max_delay 9.765625 -ignore_clock_latency -from [get_ports rst_core_n]

# Assertion must reach both synchronizer stages within one ingest cycle.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_ingest_n]

# Release is resynchronized, so the raw resets have no hold requirement.
set_false_path -hold -from [get_ports {rst_core_n rst_ingest_n}]
