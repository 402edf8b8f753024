# ============================================================================
# vbf_partition.density.toml
# Sign-off of vbf_partition with the kit's density rules on
# ============================================================================

# The locked limits leave density out, since TopMetal2 belongs to the chip;
# its rules (TM2.c) are the one listed failure of this configuration.
include = "signoff/vbf_partition.toml"

[decks]
density = true
