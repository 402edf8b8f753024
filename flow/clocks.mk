# ============================================================================
# clocks.mk
# Clock insertion delay at port registers
# ============================================================================

PORT_ROOT          ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PORT_BUILD         ?= $(PORT_ROOT)/build/port_clocks
PORT_PNR           ?= $(PORT_ROOT)/build/pnr
PDK_ROOT           ?= /opt/pdk
OPENROAD           ?= openroad
PORT_THREADS       ?= 4

# STAGE names the layout database. The final one is timed with its SPEF,
# every earlier one with wires estimated from placement.
STAGE              ?= final
PORT_LEVELS        ?= vbf_partition
PORT_CORNERS       ?= slow fast
PORT_BAR_PS        ?= 300
PORT_MACRO_BAR_PS  ?= 500
PORT_WORST         ?= 5

# A clock net with more sinks than this counts as untreed. The tree's
# clusters hold eight, while a gate before the tree drives hundreds.
PORT_LEAF_SINKS    ?= 32

# The top reads the partition views that its own layout was built on.
PORT_VIEWS         ?= $(or $(VIEW_DIR),$(PORT_PNR)/vbf_partition/views)

# $(1) level, $(2) corner, $(3) output folder, $(4) overrides of the inputs
port_env = PNR_LEVEL=$(1) \
           PNR_DIR=$(3)/$(1) \
           PNR_THREADS=$(PORT_THREADS) \
           PLATFORM_DIR=$(PORT_ROOT)/build/platform/ihp-sg13g2 \
           SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
           SDC_FUNC=$(PORT_ROOT)/flow/constraints/$(1).func.sdc \
           ABSTRACT_DIR=$(PORT_VIEWS) \
           QT_QPA_PLATFORM=offscreen \
           PORT_CORNER=$(2) \
           PORT_STAGE=$(STAGE) \
           PORT_DB=$(PORT_PNR)/$(1)/$(STAGE).odb \
           PORT_SPEF=$(if $(filter final,$(STAGE)),$(PORT_PNR)/$(1)/final.spef) \
           PORT_BAR_PS=$(PORT_BAR_PS) \
           PORT_MACRO_BAR_PS=$(PORT_MACRO_BAR_PS) \
           PORT_LEAF_SINKS=$(PORT_LEAF_SINKS) \
           PORT_WORST=$(PORT_WORST) \
           PORT_REPORT=$(3)/$(1)_$(2).rpt \
           PORT_SUMMARY=$(3)/$(1)_$(2).summary \
           $(4)

port_openroad = env $(call port_env,$(1),$(2),$(3),$(4)) \
                $(OPENROAD) -no_init -exit $(PORT_ROOT)/scripts/port_clocks.tcl > $(3)/$(1)_$(2).log 2>&1

# ----------------------------------------------------------------------------
# Port registers, one level and corner a session
# ----------------------------------------------------------------------------

.PHONY: port-clocks port-clocks-cases

# Every level and corner runs, one after the other, before the target
# fails on any of them.
port-clocks:
	@mkdir -p $(PORT_BUILD)
	@rm -f $(PORT_BUILD)/summary.txt
	@failed=0; \
	for level in $(PORT_LEVELS); do \
	  for corner in $(PORT_CORNERS); do \
	    name=$(PORT_BUILD)/$${level}_$${corner}; \
	    rm -f $$name.summary; \
	    if ! $(call port_openroad,$${level},$${corner},$(PORT_BUILD)); then \
	      failed=1; \
	      if [ ! -s $$name.summary ]; then \
	        tail -n 5 $$name.log; \
	        echo "$$level $$corner $(STAGE) FAIL without a summary, see $$name.log" > $$name.summary; \
	      fi; \
	    fi; \
	    tee -a $(PORT_BUILD)/summary.txt < $$name.summary; \
	  done; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Bad inputs, each of which must fail for its own reason
# ----------------------------------------------------------------------------

PORT_CASES         := $(PORT_BUILD)/cases
PORT_CASE_LEVEL    := vbf_partition
PORT_CASE_STAGE    ?= cts
PORT_CASE_BAR_PS   ?= 50
PORT_CASE_NAMES    := no_tree tight_bar missing_database missing_spef bare_clock_nets idle_clock
PORT_CASE_BASE     := PORT_STAGE=$(PORT_CASE_STAGE) PORT_DB=$(PORT_PNR)/$(PORT_CASE_LEVEL)/$(PORT_CASE_STAGE).odb \
                      PORT_SPEF=

port_expect_no_tree          := has no clock tree
port_inputs_no_tree          := PORT_DB=$(PORT_PNR)/$(PORT_CASE_LEVEL)/place.odb PORT_STAGE=place

# The fast corner meets the bar of 300 ps on the tree database.
port_expect_tight_bar        := port registers outside the bar of $(PORT_CASE_BAR_PS) ps
port_inputs_tight_bar        := PORT_BAR_PS=$(PORT_CASE_BAR_PS)
port_corner_tight_bar        := fast

port_expect_missing_database := database .* is missing
port_inputs_missing_database := PORT_DB=$(PORT_CASES)/absent.odb

port_expect_missing_spef     := SPEF .* is missing
port_inputs_missing_spef     := PORT_SPEF=$(PORT_CASES)/absent.spef

port_expect_bare_clock_nets  := clock nets have no parasitics
port_inputs_bare_clock_nets  := PORT_SPEF=$(PORT_CASES)/one_net.spef

port_expect_idle_clock       := clk_reset reaches no port register
port_inputs_idle_clock       := SDC_FUNC=$(PORT_CASES)/reset_clock.sdc

port-clocks-cases: $(addprefix port-case-,$(PORT_CASE_NAMES))

# A SPEF that annotates the sum_valid port net alone
$(PORT_CASES)/one_net.spef:
	@mkdir -p $(@D)
	@printf '%s\n' '*SPEF "IEEE 1481-1998"' '*DESIGN "$(PORT_CASE_LEVEL)"' '*DATE "none"' '*VENDOR "none"' \
	  '*PROGRAM "none"' '*VERSION "none"' '*DESIGN_FLOW "none"' '*DIVIDER /' '*DELIMITER :' \
	  '*BUS_DELIMITER [ ]' '*T_UNIT 1 PS' '*C_UNIT 1 FF' '*R_UNIT 1 OHM' '*L_UNIT 1 HENRY' '' \
	  '*D_NET sum_valid 1' '*CONN' '*P sum_valid O' '*CAP' '1 sum_valid 1' '*END' > $@

# The constraints with a clock on the core reset, which reaches no
# register's clock pin
$(PORT_CASES)/reset_clock.sdc: $(PORT_ROOT)/flow/constraints/$(PORT_CASE_LEVEL).func.sdc
	@mkdir -p $(@D)
	@{ cat $<; echo 'create_clock -name clk_reset -period 20.0 [get_ports rst_core_n]'; } > $@

# One thread a case, as a parallel make may run them side by side
.PHONY: $(addprefix port-case-,$(PORT_CASE_NAMES))
$(addprefix port-case-,$(PORT_CASE_NAMES)): PORT_THREADS = 1
$(addprefix port-case-,$(PORT_CASE_NAMES)): port-case-%: $(PORT_CASES)/one_net.spef $(PORT_CASES)/reset_clock.sdc
	@mkdir -p $(PORT_CASES)/$*
	@if $(call port_openroad,$(PORT_CASE_LEVEL),$(or $(port_corner_$*),slow),$(PORT_CASES)/$*,$(PORT_CASE_BASE) $(port_inputs_$*)); then \
	  echo "port-clocks: case $* passed, where it must fail" >&2; exit 1; \
	fi
	@report=$(PORT_CASES)/$*/$(PORT_CASE_LEVEL)_$(or $(port_corner_$*),slow).rpt; \
	if ! grep -q "^FAIL .*$(port_expect_$*)" $$report; then \
	  echo "port-clocks: case $* failed, but not with '$(port_expect_$*)'" >&2; \
	  tail -n 5 $$report >&2; exit 1; \
	fi; \
	printf 'port-clocks: case %s fails, as it must. %s\n' $* "$$(grep -m1 "^FAIL .*$(port_expect_$*)" $$report)"

# ----------------------------------------------------------------------------
# Partition registers against the top's own
# ----------------------------------------------------------------------------

# The mean arrival over each partition's registers (its clock pin plus the
# mean inside that its views state) against the mean over the top's own
# registers, clk_core and clk_ingest, on the final layout at the slow and
# the fast corner (specification, section 6.1).
REF_BUILD   ?= $(PORT_ROOT)/build/clock_reference
REF_BAR_PS  ?= 150
REF_CASES   := $(REF_BUILD)/cases

# $(1) output folder, $(2) overrides of the inputs
ref_env = PNR_LEVEL=vbf_top PNR_DIR=$(1) PNR_THREADS=$(PORT_THREADS) \
          PLATFORM_DIR=$(PORT_ROOT)/build/platform/ihp-sg13g2 \
          SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
          SDC_FUNC=$(PORT_ROOT)/flow/constraints/vbf_top.func.sdc \
          ABSTRACT_DIR=$(PORT_VIEWS) QT_QPA_PLATFORM=offscreen \
          REF_DB=$(PORT_PNR)/vbf_top/final.odb REF_SPEF=$(PORT_PNR)/vbf_top/final.spef \
          REF_BAR_PS=$(REF_BAR_PS) REF_REPORT=$(1)/offsets.rpt REF_SUMMARY=$(1)/summary.txt $(2)

# Passes only on a summary that says so
ref_run = mkdir -p $(1) && rm -f $(1)/summary.txt $(1)/offsets.rpt && \
          { env $(call ref_env,$(1),$(2)) $(OPENROAD) -no_init -exit $(PORT_ROOT)/scripts/clock_reference.tcl \
            > $(1)/log 2>&1; grep -q '^vbf_top  *PASS' $(1)/summary.txt 2>/dev/null; }

.PHONY: clock-reference clock-reference-cases

clock-reference:
	@if $(call ref_run,$(REF_BUILD)); then verdict=0; else verdict=1; fi; \
	cat $(REF_BUILD)/offsets.rpt 2>/dev/null; \
	cat $(REF_BUILD)/summary.txt 2>/dev/null || { tail -n 5 $(REF_BUILD)/log; echo "clock-reference: no summary"; }; \
	exit $$verdict

# A bar of 10 ps and a missing SPEF must each fail for their own reason
clock-reference-cases:
	@set -f; for case in "tight_bar REF_BAR_PS=10 worst offset" "missing_spef REF_SPEF=$(REF_CASES)/absent.spef SPEF .* is missing"; do \
	  set -- $$case; name=$$1; setting=$$2; shift 2; expect="$$*"; \
	  if $(call ref_run,$(REF_CASES)/$$name,$$setting); then \
	    echo "clock-reference: case $$name passed, where it must fail" >&2; exit 1; \
	  fi; \
	  if ! grep -q "FAIL .*$$expect" $(REF_CASES)/$$name/summary.txt 2>/dev/null; then \
	    echo "clock-reference: case $$name failed, but not with '$$expect'" >&2; tail -n 5 $(REF_CASES)/$$name/log >&2; exit 1; \
	  fi; \
	  echo "clock-reference: case $$name fails, as it must. $$(cat $(REF_CASES)/$$name/summary.txt)"; \
	done
