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

[[mode]]
name = "func"
sdc  = ["flow/constraints/vbf_partition.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/vbf_partition.shift.sdc"]
