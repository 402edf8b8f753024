# ============================================================================
# vbf_top.density.toml
# Sign-off of vbf_top with the kit's density rules on
# ============================================================================

# The locked limits leave density out, since TopMetal2 belongs to the chip;
# its rules (TM2.c) are the one listed failure of this configuration.
include = "signoff/vbf_top.toml"

[decks]
density = true
