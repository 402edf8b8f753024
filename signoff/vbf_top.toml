# ============================================================================
# vbf_top.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/vbf_top.limits.toml"
design  = "designs/vbf_top.json"

[files]
synth = "build/synth/vbf_top/netlist.v"
odb   = "build/pnr/vbf_top/final.odb"
gds   = "build/pnr/vbf_top/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "vbf_partition"
lef  = "build/pnr/vbf_partition/views/vbf_partition.lef"
gds  = "build/pnr/vbf_partition/final.gds"
lib  = { slow = "build/pnr/vbf_partition/views/vbf_partition_slow.lib", typical = "build/pnr/vbf_partition/views/vbf_partition_typ.lib", fast = "build/pnr/vbf_partition/views/vbf_partition_fast.lib" }

[[mode]]
name = "func"
sdc  = ["flow/constraints/vbf_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/vbf_top.shift.sdc"]

# Scan ports in functional mode, which the locked budgets leave out, with
# the budget of the stream ports
[[timing.port]]
name      = ["scan_*", "test_mode"]
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
