# ============================================================================
# vbf_partition.toml
# Sign-off configuration of the pair-channel partition
# ============================================================================

include = "signoff/vbf_partition.limits.toml"
design  = "designs/vbf_partition.json"

[files]
synth = "build/synth/vbf_partition/netlist.v"
odb   = "build/pnr/vbf_partition/final.odb"
gds   = "build/pnr/vbf_partition/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# The partition is tested where it stands, in the top's bench, which holds
# the geometry table too
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc  = ["flow/constraints/vbf_partition.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/vbf_partition.shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# The partition's budgets follow from the top: every input is registered at
# the partition edge and every output comes from a flop, so the spine side
# takes 60% of the period and the partition keeps 40%.

[[timing.port]]
name      = ["seed_*", "ctl_*", "sum_*", "scan_en", "test_mode", "scan_out[0]", "scan_out[1]", "scan_out[2]"]
modes     = ["func"]
input_ns  = [0.0, 5.859]
output_ns = [0.0, 5.859]

[[timing.port]]
name      = ["wr_*", "scan_out[3]"]
modes     = ["func"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]

# A scan input feeds only scan-data pins, which shift mode times. In
# functional mode scan_en is held at 0 and the constraints time scan inputs
# for hold alone (specification, section 7); the budget of 3.0 ns stands for
# the top's chain hop.
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 3.0]

# Scan shift, tester at 25 MHz
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drive and load at every port, clocks included
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_2"
load_ff = 15

# ============================================================================
# Crossings
# ============================================================================

# Each reset is asserted at once and released through its own two-flop
# synchronizer, whose output resets the domain.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset.stage"]
modes  = ["func"]
reason = "core reset, asserted asynchronously and released on clk_core through two flops"

[[crossing]]
scheme = "reset"
from   = ["rst_ingest_n"]
to     = ["u_ingest_reset.stage"]
modes  = ["func"]
reason = "ingest reset, asserted asynchronously and released on clk_ingest through two flops"

# ============================================================================
# Inserted test logic
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains, which the RTL only declares as ports"

# ============================================================================
# Hand-off views
# ============================================================================

# The package's Liberty views are the flow's own, copied by make handoff.
[[rebuilt]]
committed = "handoff/vbf_partition/vbf_partition_*.lib"
built     = "build/pnr/vbf_partition/views/vbf_partition_*.lib"

# Abstract and constraints, as make handoff writes them from this build
[[rebuilt]]
committed = "handoff/vbf_partition/vbf_partition.lef"
built     = "build/handoff/package/vbf_partition/vbf_partition.lef"

[[rebuilt]]
committed = "handoff/vbf_partition/vbf_partition.*.sdc"
built     = "build/handoff/package/vbf_partition/vbf_partition.*.sdc"
