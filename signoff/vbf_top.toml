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
# the budget of the stream ports. Scan inputs are timed there for hold
# alone, since scan_en is held at 0 (specification, section 7).
[[timing.port]]
name      = ["scan_*", "test_mode"]
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# ============================================================================
# Coverage exclusions
# ============================================================================

[[coverage.exclude]]
module = "vbf_ingest"
text   = ["default:"]
reason = "the load state leaves reset as ACCEPT and moves only among ACCEPT, FULL and CONSUMED, so no input reaches code 3"

[[coverage.exclude]]
module = "vbf_sequencer"
text   = ["default:"]
reason = "the pass state leaves reset as IDLE and moves only among IDLE to ENDED, so no input reaches codes 5 to 7"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["ingest_tlast", "partial_tlast"]
reason = "the beat count alone frames trace groups and partial rays, so both tlast inputs are accepted and not checked (interface specification, section 2)"

# ============================================================================
# Crossings
# ============================================================================

# Handshake levels, each through a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.start_request", "u_apb_regs.table_req", "u_ingest.loaded", "u_seed_engine.u_table_port.table_ack", "u_sequencer.busy", "u_sequencer.pass_ack"]
reason = "request, acknowledge and ownership levels, each held until the other side answers"

# Resets, asserted at once and released through their synchronizers
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset.stage", "u_seed_reset.stage", "u_apb_regs.core_reset_flag"]
modes  = ["func"]
reason = "core reset: its own synchronizer, the seed engine's copy synchronized on assertion and release, and the clk_apb flag that two flops follow"

[[crossing]]
scheme = "reset"
from   = ["rst_ingest_n"]
to     = ["u_ingest_reset.stage"]
modes  = ["func"]
reason = "ingest reset, released on clk_ingest through two flops"

[[crossing]]
scheme = "reset"
from   = ["rst_apb_n"]
to     = ["u_apb_reset.stage"]
modes  = ["func"]
reason = "APB reset, released on clk_apb through two flops"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_ingest_n"]
to     = ["u_part_nw.rst_*", "u_part_ne.rst_*", "u_part_sw.rst_*", "u_part_se.rst_*"]
modes  = ["func"]
reason = "each partition synchronizes both resets inside, which its own sign-off checks as reset crossings"

# Held words, read only after the synchronized handshake that announces them
[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.snap_*"]
reason = "pass settings, written by START and held until the core's pass acknowledge, which the core copies on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.table_write", "u_apb_regs.table_wdata", "u_apb_regs.table_high", "u_apb_regs.table_addr"]
reason = "table access words, held from the request until the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_seed_engine.u_table_port.table_rdata"]
reason = "table read word, held from the core's acknowledge until the next request"

[[crossing]]
scheme = "qualified"
from   = ["u_sequencer.pass_rejected"]
reason = "pass outcome, a flop without reset that the core sets only as it raises the pass acknowledge and that a core reset leaves unchanged (specification, section 6.2); clk_apb reads it two edges after the synchronized acknowledge falls"

# The functional constraints leave scan inputs untimed for setup
# (specification, section 7), so they count as asynchronous inputs where
# they meet the partitions' pins.
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_part_ne.scan_in", "u_part_nw.scan_in", "u_part_se.scan_in", "u_part_sw.scan_in"]
modes  = ["func"]
reason = "scan_en is held at 0 in the functional mode, so a scan input reaches only the deselected scan-data pins of each partition's first scan flops; the bench fails any functional run in which scan_en is not low at a clock edge"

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

# Abstract, timing models, constraints and scan chains, as make handoff
# writes them from this build
[[rebuilt]]
committed = "handoff/vbf_top/vbf_top.lef"
built     = "build/handoff/package/vbf_top/vbf_top.lef"

[[rebuilt]]
committed = "handoff/vbf_top/vbf_top_*.lib"
built     = "build/handoff/package/vbf_top/vbf_top_*.lib"

[[rebuilt]]
committed = "handoff/vbf_top/vbf_top.*.sdc"
built     = "build/handoff/package/vbf_top/vbf_top.*.sdc"

[[rebuilt]]
committed = "handoff/vbf_top/vbf_top.scan.json"
built     = "build/handoff/package/vbf_top/vbf_top.scan.json"

# The mapping table, and the manifest, whose hashes tie the committed views
# to the GDS, netlists and SPEF of the build
[[rebuilt]]
committed = "handoff/memory_mapping.rst"
built     = "build/handoff/package/memory_mapping.rst"

[[rebuilt]]
committed = "handoff/manifest.tsv"
built     = "build/handoff/package/manifest.tsv"
