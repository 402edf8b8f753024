# ============================================================================
# vbf_top.mend.toml
# The top's mend stage against its start
# ============================================================================

include = "signoff/vbf_top.toml"
name    = "vbf_top.mend"

# The mend stage changes the netlist (eco/pass_result.patch and a buffer),
# so the logic may differ from its start; the ports, pins, outline and
# clock trees may not.
[frozen]
start  = "build/pnr/vbf_top/trim2.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the pass-result flop's reset pin is tied high by a new cell, and one partition input gets a buffer of its own for the strict antenna check; only the nets on new cells and the reset net are routed again"
