# ============================================================================
# flat.mk
# Flat timing of vbf_top through its partitions
# ============================================================================

FLAT_ROOT              ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLAT_BUILD             ?= $(FLAT_ROOT)/build/flat
FLAT_SIGNOFF           ?= $(FLAT_ROOT)/build/signoff
PDK_ROOT               ?= /opt/pdk
STA                    ?= sta
FLAT_THREADS           ?= 4

# Inputs, where % stands for the corner, slow or fast
FLAT_TOP_NETLIST       ?= $(FLAT_SIGNOFF)/vbf_top/layout/final.v
FLAT_PARTITION_NETLIST ?= $(FLAT_SIGNOFF)/vbf_partition/layout/final.v
FLAT_TOP_SPEF          ?= $(FLAT_SIGNOFF)/vbf_top/parasitics/%.spef
FLAT_PARTITION_SPEF    ?= $(FLAT_SIGNOFF)/vbf_partition/parasitics/%.spef
FLAT_SDC               ?= $(FLAT_ROOT)/flow/constraints/vbf_top.func.sdc
FLAT_CELL_LIB_DIR      ?= $(FLAT_ROOT)/build/platform/ihp-sg13g2/lib

# FLAT_PARASITICS=none times the netlists without wires and with ideal
# clocks, which suits synthesized netlists only.
FLAT_PARASITICS        ?= spef
FLAT_UNANNOTATED_MAX   ?= 10
FLAT_PATHS             ?= 10

# $(1) corner, $(2) output folder, $(3) overrides of the inputs
# Sign-off names its SPEF files after the Liberty corners.
flat_spef_slow := slow_1p08V_125C
flat_spef_fast := fast_1p32V_m40C
flat_env = FLAT_CORNER=$(1) \
           FLAT_REPORT=$(2)/$(1).rpt \
           FLAT_SUMMARY=$(2)/$(1).summary \
           FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
           FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
           FLAT_TOP_SPEF=$(subst %,$(flat_spef_$(1)),$(FLAT_TOP_SPEF)) \
           FLAT_PARTITION_SPEF=$(subst %,$(flat_spef_$(1)),$(FLAT_PARTITION_SPEF)) \
           FLAT_SDC=$(FLAT_SDC) \
           FLAT_CELL_LIB_DIR=$(FLAT_CELL_LIB_DIR) \
           FLAT_PARASITICS=$(FLAT_PARASITICS) \
           FLAT_UNANNOTATED_MAX=$(FLAT_UNANNOTATED_MAX) \
           FLAT_PATHS=$(FLAT_PATHS) \
           PDK_ROOT=$(PDK_ROOT) \
           $(3)

flat_sta = $(call flat_env,$(1),$(2),$(3)) \
           $(STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit $(FLAT_ROOT)/scripts/flat_timing.tcl \
           > $(2)/$(1).log 2>&1

# $(1) corner
define flat_run
	@mkdir -p $(FLAT_BUILD)
	@echo "flat: $(1) corner"
	@start=$$(date +%s); \
	if $(call flat_sta,$(1),$(FLAT_BUILD)); then \
	  echo "flat: $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 20 $(FLAT_BUILD)/$(1).log; exit 1; \
	fi
endef

# ----------------------------------------------------------------------------
# Flat timing, one corner a session
# ----------------------------------------------------------------------------

.PHONY: flat-timing flat-timing-slow flat-timing-fast flat-timing-cases

# The corners run one after the other, so that a parallel make stays
# within the thread count.
# The target fails where either corner's worst slack is negative, or a
# summary line does not read as one.
flat-timing:
	$(call flat_run,slow)
	$(call flat_run,fast)
	@cat $(FLAT_BUILD)/slow.summary $(FLAT_BUILD)/fast.summary | tee $(FLAT_BUILD)/summary.txt
	@awk '{ if ($$3 != "WNS" || $$5 != "ns" || $$4 !~ /^-?[0-9]+[.][0-9]+$$/) { print "flat: unread summary line: " $$0; bad = 1 } \
	        else if ($$4 + 0 < 0) { print "flat: " $$1 " " $$2 " misses, WNS " $$4 " ns"; bad = 1 } } \
	      END { if (NR != 2) { print "flat: " NR " summary lines, where there are two"; bad = 1 } exit bad }' \
	  $(FLAT_BUILD)/summary.txt

flat-timing-slow flat-timing-fast: flat-timing-%:
	$(call flat_run,$*)

# ----------------------------------------------------------------------------
# Bad inputs, each of which must fail for its own reason
# ----------------------------------------------------------------------------

FLAT_CASES           := $(FLAT_BUILD)/cases
FLAT_CASE_TOP        ?= $(FLAT_ROOT)/build/synth/vbf_top/netlist.v
FLAT_CASE_PARTITION  ?= $(FLAT_ROOT)/build/synth/vbf_partition/netlist.v
FLAT_CASE_BASE       := FLAT_TOP_NETLIST=$(FLAT_CASE_TOP) FLAT_PARTITION_NETLIST=$(FLAT_CASE_PARTITION) \
                        FLAT_PARASITICS=none
FLAT_CASE_NAMES      := missing_netlist missing_spef unannotated shared_module missing_partition \
                        black_box unconstrained unmatched missing_liberty

flat_expect_missing_netlist   := top netlist .* is missing
flat_inputs_missing_netlist   := FLAT_TOP_NETLIST=$(FLAT_CASES)/absent.v

flat_expect_missing_spef      := top SPEF .* is missing
flat_inputs_missing_spef      := FLAT_PARASITICS=spef FLAT_TOP_SPEF=$(FLAT_CASES)/absent.spef \
                                 FLAT_PARTITION_SPEF=$(FLAT_CASES)/vbf_partition_one_net.spef

flat_expect_unannotated       := loaded drivers lack parasitics
flat_inputs_unannotated       := FLAT_PARASITICS=spef FLAT_TOP_SPEF=$(FLAT_CASES)/vbf_top_one_net.spef \
                                 FLAT_PARTITION_SPEF=$(FLAT_CASES)/vbf_partition_one_net.spef

flat_expect_shared_module     := modules defined in both netlists
flat_inputs_shared_module     := FLAT_TOP_NETLIST=$(FLAT_CASES)/top_with_partition.v

flat_expect_missing_partition := u_part_se is no vbf_partition instance
flat_inputs_missing_partition := FLAT_TOP_NETLIST=$(FLAT_CASES)/top_without_se.v

flat_expect_black_box         := black boxes after linking
flat_inputs_black_box         := FLAT_PARTITION_NETLIST=$(FLAT_CASES)/renamed_partition.v

flat_expect_unconstrained     := unconstrained endpoint
flat_inputs_unconstrained     := FLAT_SDC=$(FLAT_CASES)/no_irq_budget.sdc

flat_expect_missing_liberty   := Liberty .* is missing
flat_inputs_missing_liberty   := FLAT_CELL_LIB_DIR=$(FLAT_CASES)/no_platform

flat_expect_unmatched         := constraints that match nothing
flat_inputs_unmatched         := FLAT_SDC=$(FLAT_CASES)/misnamed_reset.sdc

.PHONY: flat-case-inputs $(addprefix flat-case-,$(FLAT_CASE_NAMES))

flat-timing-cases: $(addprefix flat-case-,$(FLAT_CASE_NAMES))

# SPEFs that annotate one port net each, a top netlist that holds the
# partition's modules too, one with a partition renamed, a partition netlist
# whose top module has another name, an SDC without the irq budget and one
# with a reset misnamed
flat-case-inputs:
	@mkdir -p $(FLAT_CASES)
	@for level in vbf_top:irq vbf_partition:sum_valid; do \
	  printf '%s\n' '*SPEF "IEEE 1481-1998"' "*DESIGN \"$${level%%:*}\"" '*DATE "none"' '*VENDOR "none"' \
	    '*PROGRAM "none"' '*VERSION "none"' '*DESIGN_FLOW "none"' '*DIVIDER /' '*DELIMITER :' \
	    '*BUS_DELIMITER [ ]' '*T_UNIT 1 PS' '*C_UNIT 1 FF' '*R_UNIT 1 OHM' '*L_UNIT 1 HENRY' '' \
	    "*D_NET $${level#*:} 1" '*CONN' "*P $${level#*:} O" '*CAP' "1 $${level#*:} 1" '*END' \
	    > $(FLAT_CASES)/$${level%%:*}_one_net.spef; \
	done
	@cat $(FLAT_CASE_TOP) $(FLAT_CASE_PARTITION) > $(FLAT_CASES)/top_with_partition.v
	@sed 's/^  vbf_partition u_part_se (/  vbf_partition u_part_southeast (/' $(FLAT_CASE_TOP) \
	  > $(FLAT_CASES)/top_without_se.v
	@sed 's/^module vbf_partition(/module vbf_partition_renamed(/' $(FLAT_CASE_PARTITION) \
	  > $(FLAT_CASES)/renamed_partition.v
	@sed 's/ apb_pslverr irq}/ apb_pslverr}/' $(FLAT_SDC) > $(FLAT_CASES)/no_irq_budget.sdc
	@sed '/^set_false_path -hold -from \[get_ports {rst_core_n/s/rst_apb_n/rst_apb/' $(FLAT_SDC) \
	  > $(FLAT_CASES)/misnamed_reset.sdc

# One thread a case, as a parallel make may run them side by side
$(addprefix flat-case-,$(FLAT_CASE_NAMES)): FLAT_THREADS = 1
$(addprefix flat-case-,$(FLAT_CASE_NAMES)): flat-case-%: flat-case-inputs
	@mkdir -p $(FLAT_CASES)/$*
	@if $(call flat_sta,slow,$(FLAT_CASES)/$*,$(FLAT_CASE_BASE) $(flat_inputs_$*)); then \
	  echo "flat: case $* passed, where it must fail" >&2; exit 1; \
	fi
	@if ! grep -q "$(flat_expect_$*)" $(FLAT_CASES)/$*/slow.log; then \
	  echo "flat: case $* failed, but not with '$(flat_expect_$*)'" >&2; \
	  tail -n 5 $(FLAT_CASES)/$*/slow.log >&2; exit 1; \
	fi
	@printf 'flat: case %s fails, as it must. %s\n' $* "$$(grep -m1 -o 'FLAT: .*' $(FLAT_CASES)/$*/slow.log)"
