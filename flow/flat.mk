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

# Inputs, where % stands for the corner's Liberty name in a SPEF path and for
# the mode in the constraint path
FLAT_TOP_NETLIST       ?= $(FLAT_SIGNOFF)/vbf_top/layout/final.v
FLAT_PARTITION_NETLIST ?= $(FLAT_SIGNOFF)/vbf_partition/layout/final.v
FLAT_TOP_SPEF          ?= $(FLAT_SIGNOFF)/vbf_top/parasitics/%.spef
FLAT_PARTITION_SPEF    ?= $(FLAT_SIGNOFF)/vbf_partition/parasitics/%.spef
FLAT_SDC               ?= $(FLAT_ROOT)/flow/constraints/vbf_top.%.sdc
FLAT_CELL_LIB_DIR      ?= $(FLAT_ROOT)/build/platform/ihp-sg13g2/lib
FLAT_KIT_CELL_LIB_DIR  ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
FLAT_KIT_BUILD         ?= $(FLAT_BUILD)/kit-liberty

# FLAT_PARASITICS=none times the netlists without wires and with ideal
# clocks, which suits synthesized netlists only.
FLAT_PARASITICS        ?= spef
FLAT_UNANNOTATED_MAX   ?= 10
FLAT_PATHS             ?= 10

# Every session reports setup and hold of one corner and mode.
FLAT_CORNERS           := slow typ fast
FLAT_MODES             := func shift
FLAT_LINES             := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),\
                            $(corner):$(mode):setup $(corner):$(mode):hold))

# Sign-off names its SPEF files after the Liberty corners.
flat_spef_slow := slow_1p08V_125C
flat_spef_typ  := typ_1p20V_25C
flat_spef_fast := fast_1p32V_m40C

# $(1) corner, $(2) mode, $(3) output folder, $(4) overrides of the inputs
flat_env = FLAT_CORNER=$(1) \
           FLAT_MODE=$(2) \
           FLAT_REPORT=$(3)/$(1).$(2).rpt \
           FLAT_SUMMARY=$(3)/$(1).$(2).summary \
           FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
           FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
           FLAT_TOP_SPEF=$(subst %,$(flat_spef_$(1)),$(FLAT_TOP_SPEF)) \
           FLAT_PARTITION_SPEF=$(subst %,$(flat_spef_$(1)),$(FLAT_PARTITION_SPEF)) \
           FLAT_SDC=$(subst %,$(2),$(FLAT_SDC)) \
           FLAT_CELL_LIB_DIR=$(FLAT_CELL_LIB_DIR) \
           FLAT_PARASITICS=$(FLAT_PARASITICS) \
           FLAT_UNANNOTATED_MAX=$(FLAT_UNANNOTATED_MAX) \
           FLAT_PATHS=$(FLAT_PATHS) \
           PDK_ROOT=$(PDK_ROOT) \
           $(4)

flat_sta = rm -f $(3)/$(1).$(2).summary; \
           $(call flat_env,$(1),$(2),$(3),$(4)) \
           $(STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit $(FLAT_ROOT)/scripts/flat_timing.tcl \
           > $(3)/$(1).$(2).log 2>&1

# $(1) corner, $(2) mode, $(3) output folder, $(4) overrides. A session that
# fails is listed, and the set goes on with the next one.
flat_session = echo "flat: $(1) corner, $(2) mode"; \
               start=$$(date +%s); \
               if $(call flat_sta,$(1),$(2),$(3),$(4)); then \
                 echo "flat: $(1) $(2) done in $$(( $$(date +%s) - start )) s"; \
               else \
                 tail -n 20 $(3)/$(1).$(2).log; failed="$$failed $(1).$(2)"; \
               fi;

# $(1) output folder, $(2) overrides, $(3) 1 where a negative slack fails the
# set. The sessions run one after the other, so that a parallel make stays
# within the thread count. A session without a summary leaves a line that
# does not read.
define flat_set
	@mkdir -p $(1)
	@failed=""; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(call flat_session,$(corner),$(mode),$(1),$(2)))) \
	for session in $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(corner).$(mode))); do \
	  cat $(1)/$$session.summary 2>/dev/null || echo "$$session  no summary"; \
	done > $(1)/summary.txt; \
	cat $(1)/summary.txt; \
	awk -v lines="$(strip $(FLAT_LINES))" -v strict=$(3) ' \
	  BEGIN { count = split(lines, names, " "); for (i = 1; i <= count; i++) expected[names[i]] = 1 } \
	  { key = $$1 ":" $$2 ":" $$3 } \
	  !(key in expected) || $$4 != "WNS" || $$6 != "ns" || $$5 !~ /^-?[0-9]+[.][0-9]+$$/ { \
	    print "flat: unread summary line: " $$0; bad = 1; next } \
	  seen[key]++ { print "flat: " $$1 " " $$2 " " $$3 " listed twice"; bad = 1 } \
	  $$5 + 0 < 0 { print "flat: " $$1 " " $$2 " " $$3 " misses, WNS " $$5 " ns"; if (strict) bad = 1 } \
	  END { for (key in expected) if (!(key in seen)) { print "flat: no line for " key; bad = 1 } \
	        if (NR != count) { print "flat: " NR " summary lines, where there are " count; bad = 1 } \
	        exit bad }' \
	  $(1)/summary.txt || failed="$$failed summary"; \
	if [ -n "$$failed" ]; then echo "flat: failed:$$failed"; exit 1; fi
endef

# ----------------------------------------------------------------------------
# Flat timing, one corner and mode a session
# ----------------------------------------------------------------------------

.PHONY: flat-timing flat-timing-kit-liberty flat-timing-cases \
        $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),flat-timing-$(corner)-$(mode)))

# The target fails where any worst slack is negative, a summary line does
# not read as one, or a corner, mode and check has no line.
flat-timing:
	$(call flat_set,$(FLAT_BUILD),,1)

# The kit's own cell Liberty, revision 0.1.4 where the platform's copy that
# sign-off reads is 0.1.3. Its slacks are recorded for information, so only
# a session or summary that fails fails the target.
flat-timing-kit-liberty:
	$(call flat_set,$(FLAT_KIT_BUILD),FLAT_CELL_LIB_DIR=$(FLAT_KIT_CELL_LIB_DIR),0)

$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),flat-timing-$(corner)-$(mode))): flat-timing-%:
	@mkdir -p $(FLAT_BUILD)
	@failed=""; $(call flat_session,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(FLAT_BUILD)) \
	[ -z "$$failed" ]

# ----------------------------------------------------------------------------
# Bad inputs, each of which must fail for its own reason
# ----------------------------------------------------------------------------

FLAT_CASES           := $(FLAT_BUILD)/cases
FLAT_CASE_TOP        ?= $(FLAT_ROOT)/build/synth/vbf_top/netlist.v
FLAT_CASE_PARTITION  ?= $(FLAT_ROOT)/build/synth/vbf_partition/netlist.v
FLAT_CASE_BASE       := FLAT_TOP_NETLIST=$(FLAT_CASE_TOP) FLAT_PARTITION_NETLIST=$(FLAT_CASE_PARTITION) \
                        FLAT_PARASITICS=none
FLAT_CASE_NAMES      := missing_netlist missing_spef unannotated shared_module missing_partition \
                        black_box unconstrained unmatched missing_liberty missing_mode_sdc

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

flat_expect_missing_mode_sdc  := shift constraint file .* is missing
flat_inputs_missing_mode_sdc  := FLAT_SDC=$(FLAT_CASES)/absent.shift.sdc
flat_mode_missing_mode_sdc    := shift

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
	@sed 's/ apb_pslverr irq}/ apb_pslverr}/' $(subst %,func,$(FLAT_SDC)) > $(FLAT_CASES)/no_irq_budget.sdc
	@sed '/^set_false_path -hold -from \[get_ports {rst_core_n/s/rst_apb_n/rst_apb/' $(subst %,func,$(FLAT_SDC)) \
	  > $(FLAT_CASES)/misnamed_reset.sdc

# One thread a case, as a parallel make may run them side by side. A case
# runs the slow corner in the functional mode unless it names another mode.
$(addprefix flat-case-,$(FLAT_CASE_NAMES)): FLAT_THREADS = 1
$(addprefix flat-case-,$(FLAT_CASE_NAMES)): flat-case-%: flat-case-inputs
	@mkdir -p $(FLAT_CASES)/$*
	@if $(call flat_sta,slow,$(or $(flat_mode_$*),func),$(FLAT_CASES)/$*,$(FLAT_CASE_BASE) $(flat_inputs_$*)); then \
	  echo "flat: case $* passed, where it must fail" >&2; exit 1; \
	fi
	@log=$(FLAT_CASES)/$*/slow.$(or $(flat_mode_$*),func).log; \
	if ! grep -q "$(flat_expect_$*)" $$log; then \
	  echo "flat: case $* failed, but not with '$(flat_expect_$*)'" >&2; \
	  tail -n 5 $$log >&2; exit 1; \
	fi; \
	printf 'flat: case %s fails, as it must. %s\n' $* "$$(grep -m1 -o 'FLAT: .*' $$log)"
