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
