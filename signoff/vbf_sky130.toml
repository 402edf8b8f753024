# ============================================================================
# vbf_sky130.toml
# Sign-off configuration of the synthesized sky130 reference
# ============================================================================

include = "signoff/vbf_sky130.limits.toml"
design  = "designs/vbf_sky130.json"

[files]
synth = "build/synth/vbf_sky130/netlist.v"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# ============================================================================
# Port budgets
# ============================================================================

# The reference keeps the top's budgets in nanoseconds, as the sky130 build
# was specified.

[[timing.port]]
name      = ["ingest_*"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = ["raw_in_*", "raw_out_*"]
input_ns  = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name      = ["partial_*", "voxel_*"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = ["apb_*", "irq"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name      = ["scan_*", "test_mode"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name    = ["*"]
driver  = "sky130_fd_sc_hd__buf_2"
load_ff = 15
