# ============================================================================
# sim.mk
# Scan shift and four-state reset simulation targets
# ============================================================================

SIM_ROOT    ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIM_BUILD   ?= $(SIM_ROOT)/build/sim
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

.PHONY: scan-sim scan-sim-partition scan-sim-top scan-sim-top-broken reset-sim

scan-sim: scan-sim-partition scan-sim-top

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# Each level passes, and a partition copy with two scan inputs swapped, which
# shortens chain 0 by one flop, fails in simulation.
SCAN_SWAP_RUN = $(scan_shift) --level vbf_partition --netlist $(SCAN_PARTITION_NETLIST) \
                --chains $(SCAN_PARTITION_CHAINS) --break swap \
                --out $(SIM_BUILD)/scan/vbf_partition_swap

scan-sim-partition:
	$(scan_shift) --level vbf_partition --netlist $(SCAN_PARTITION_NETLIST) \
	  --chains $(SCAN_PARTITION_CHAINS) --out $(SIM_BUILD)/scan/vbf_partition
	$(call must_fail,scan-sim swapped partition chain,$(SIM_BUILD)/scan/vbf_partition_swap.log,chain 0 of .* bits wrong,$(SCAN_SWAP_RUN))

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
# voxel_tvalid tied off fails.
RESET_TIED_RUN = $(reset_xsim) --tie-reset '$(RESET_TIED_FLOP)' \
                 --out $(SIM_BUILD)/reset/vbf_top_tied

reset-sim:
	$(reset_xsim) --out $(SIM_BUILD)/reset/vbf_top
	$(call must_fail,reset-sim tied reset,$(SIM_BUILD)/reset/vbf_top_tied.log,FAIL: voxel_tvalid unknown,$(RESET_TIED_RUN))
