# ============================================================================
# sim.mk
# Scan shift, reset simulation and mutant proof targets
# ============================================================================

SIM_ROOT    ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIM_BUILD   ?= $(abspath $(BUILD))/sim
SIM_PYTHON  ?= python3

# Routed netlists, with the chains as the place stage stitched them; the
# clock tree and the repairs add buffers and delay cells between the flops.
# SCAN_NETLIST_STAGE=place shifts through the placed netlists instead.
SCAN_NETLIST_STAGE      ?= final
SCAN_PARTITION_NETLIST  ?= $(SIM_ROOT)/build/pnr/vbf_partition/$(SCAN_NETLIST_STAGE).v
SCAN_PARTITION_CHAINS   ?= $(SIM_ROOT)/build/pnr/vbf_partition/reports/scan_chains.txt
SCAN_TOP_NETLIST        ?= $(SIM_ROOT)/build/pnr/vbf_top/$(SCAN_NETLIST_STAGE).v
SCAN_TOP_CHAINS         ?= $(SIM_ROOT)/build/pnr/vbf_top/reports/scan_chains.txt

RESET_TOP_NETLIST       ?= $(SIM_ROOT)/build/synth/vbf_top/netlist.v
RESET_PARTITION_NETLIST ?= $(SIM_ROOT)/build/synth/vbf_partition/netlist.v

# Flop behind voxel_tvalid, whose reset the failing case ties off
RESET_TIED_FLOP         ?= u_voxel_fifo/head_valid

scan_shift  = $(SIM_PYTHON) $(SIM_ROOT)/scripts/scan_shift.py \
              --partition-netlist $(SCAN_PARTITION_NETLIST) \
              --partition-chains $(SCAN_PARTITION_CHAINS)
reset_xsim  = $(SIM_PYTHON) $(SIM_ROOT)/scripts/reset_xsim.py \
              --top-netlist $(RESET_TOP_NETLIST) \
              --partition-netlist $(RESET_PARTITION_NETLIST)

# $(1) name, $(2) log, $(3) pattern the failure must show, $(4) command
define must_fail
	@mkdir -p $(dir $(2))
	@if $(4) > $(2) 2>&1; then \
	  echo "$(1): passed, but must fail (log $(2))" >&2; exit 1; \
	elif ! grep -q '$(3)' $(2); then \
	  echo "$(1): failed for another reason (log $(2))" >&2; tail -n 5 $(2) >&2; exit 1; \
	fi; \
	grep 'FAIL' $(2); \
	echo "$(1): fails, as it must"
endef

.PHONY: scan-sim scan-sim-partition scan-sim-top scan-sim-top-broken reset-sim mutant-proofs

scan-sim: scan-sim-partition scan-sim-top

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# Each level passes, and a partition copy with two scan inputs swapped, which
# shortens chain 0 by one flop, fails in simulation. So does a copy with one
# scan input of chain 1 tied low, whose flops from there on never toggle and
# fail the edge count.
SCAN_SWAP_RUN = $(scan_shift) --level vbf_partition --netlist $(SCAN_PARTITION_NETLIST) \
                --chains $(SCAN_PARTITION_CHAINS) --break swap \
                --out $(SIM_BUILD)/scan/vbf_partition_swap
SCAN_HELD_RUN = $(scan_shift) --level vbf_partition --netlist $(SCAN_PARTITION_NETLIST) \
                --chains $(SCAN_PARTITION_CHAINS) --break cut --break-chain 1 \
                --out $(SIM_BUILD)/scan/vbf_partition_held

scan-sim-partition:
	$(scan_shift) --level vbf_partition --netlist $(SCAN_PARTITION_NETLIST) \
	  --chains $(SCAN_PARTITION_CHAINS) --out $(SIM_BUILD)/scan/vbf_partition
	$(call must_fail,scan-sim swapped partition chain,$(SIM_BUILD)/scan/vbf_partition_swap.log,chain 0 of .* bits wrong,$(SCAN_SWAP_RUN))
	$(call must_fail,scan-sim held partition flop,$(SIM_BUILD)/scan/vbf_partition_held.log,chain 1: flop .* rose 0 times,$(SCAN_HELD_RUN))

scan-sim-top:
	$(scan_shift) --level vbf_top --netlist $(SCAN_TOP_NETLIST) \
	  --chains $(SCAN_TOP_CHAINS) --out $(SIM_BUILD)/scan/vbf_top

# Top chain 16 cut in a copy, kept out of scan-sim for its run time
SCAN_CUT_RUN  = $(scan_shift) --level vbf_top --netlist $(SCAN_TOP_NETLIST) \
                --chains $(SCAN_TOP_CHAINS) --break cut --break-chain 16 \
                --out $(SIM_BUILD)/scan/vbf_top_cut

scan-sim-top-broken:
	$(call must_fail,scan-sim cut top chain,$(SIM_BUILD)/scan/vbf_top_cut.log,chain 16 of .* bits wrong,$(SCAN_CUT_RUN))

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

# The synthesized top passes, and a copy with the reset of the flop behind
# voxel_tvalid tied off fails. So do resets of 3 ns, below the specified
# 200 ns, which span no clk_core edge: the seed engine's reset is synchronized
# on assertion and never asserts, and a table access then leaves apb_pready
# unknown.
RESET_TIED_RUN  = $(reset_xsim) --tie-reset '$(RESET_TIED_FLOP)' \
                  --out $(SIM_BUILD)/reset/vbf_top_tied
RESET_SHORT_RUN = $(reset_xsim) --reset-ns 3 --out $(SIM_BUILD)/reset/vbf_top_short

reset-sim:
	$(reset_xsim) --out $(SIM_BUILD)/reset/vbf_top
	$(call must_fail,reset-sim tied reset,$(SIM_BUILD)/reset/vbf_top_tied.log,FAIL: voxel_tvalid unknown,$(RESET_TIED_RUN))
	$(call must_fail,reset-sim short reset,$(SIM_BUILD)/reset/vbf_top_short.log,FAIL: apb_pready unknown,$(RESET_SHORT_RUN))

# ----------------------------------------------------------------------------
# Mutant proofs
# ----------------------------------------------------------------------------

# Each surviving mutant with a proof is shown equal to the RTL under legal
# inputs, and each control case, a mutant that legal inputs do reach or the
# same mutant with free inputs, must end in a counterexample.
PROOF_JOBS ?= 4
mutant-proofs:
	$(SIM_PYTHON) $(SIM_ROOT)/scripts/mutant_proof.py --out $(SIM_BUILD)/proofs --jobs $(PROOF_JOBS)
