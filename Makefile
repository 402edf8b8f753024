# ============================================================================
# Makefile
# Ribes-VBF build from platform copy to cell counts
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
.DEFAULT_GOAL := synth

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

NUM_CORES    := 4
BUILD        := build
STAMPS       := $(BUILD)/stamps
PYTHON       := python3
ORFS         := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES)

# ============================================================================
# Content stamps
# ============================================================================

# A stage runs again only when the hash of its inputs (names and contents of
# every file below the listed paths, and the command itself) differs from the
# one it left, or when its output is missing. File dates play no part, so a
# fresh checkout reruns nothing that is already built.
#   $(call staged,NAME,INPUTS,OUTPUT,COMMAND)
staged = mkdir -p $(STAMPS); \
  hash=$$( { echo '$(4)'; find -L $(2) -type f -print0 | sort -z | xargs -0 sha256sum; } | sha256sum | cut -d' ' -f1 ); \
  if [ -e $(3) ] && [ "$$hash" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
    echo "$(1): inputs unchanged"; \
  else \
    rm -f $(STAMPS)/$(1); \
    $(4); \
    echo "$$hash" > $(STAMPS)/$(1); \
  fi

# ============================================================================
# Inputs
# ============================================================================

IHP_SRAM      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SKY_SRAM      := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
ORFS_SYNTH    := $(wildcard $(FLOW_HOME)/scripts/synth*.tcl $(FLOW_HOME)/scripts/*.script) \
                 $(FLOW_HOME)/Makefile $(FLOW_HOME)/scripts/variables.mk

BANK_VIEWS    := $(wildcard $(IHP_SRAM)/*/RM_IHPSG13_2P_1024x32_c2_bm_bist*)
TABLE_VIEWS   := $(wildcard $(IHP_SRAM)/*/RM_IHPSG13_1P_64x64_c2_bm_bist*)
SKY_VIEWS     := $(wildcard $(SKY_SRAM)/*/sky130_sram_2kbyte_1rw1r_32x512_8* \
                            $(SKY_SRAM)/*/sky130_sram_1kbyte_1rw1r_32x256_8*)

PARTITION_IN  := flow/synth/common.mk flow/synth/vbf_partition \
                 flow/constraints/vbf_partition.func.sdc \
                 rtl/common rtl/ihp/vbf_clock_gate.sv rtl/ihp/vbf_trace_bank.sv rtl/partition \
                 $(BANK_VIEWS) $(ORFS_SYNTH) $(STAMPS)/platform
TOP_IN        := flow/synth/common.mk flow/synth/vbf_top \
                 flow/constraints/vbf_top.func.sdc \
                 rtl/common rtl/ihp rtl/partition rtl/top \
                 $(BANK_VIEWS) $(TABLE_VIEWS) $(ORFS_SYNTH) $(STAMPS)/platform
SKY130_IN     := flow/synth/common.mk flow/synth/vbf_sky130 \
                 flow/constraints/vbf_sky130.sdc \
                 rtl/common rtl/sky130 rtl/partition rtl/top \
                 $(SKY_VIEWS) $(ORFS_SYNTH) $(FLOW_HOME)/platforms/sky130hd

# ORFS results of each level
results       = $(abspath $(BUILD))/synth/$(1)/results/$(2)/$(1)/base
PARTITION_V   := $(BUILD)/synth/vbf_partition/netlist.v
TOP_V         := $(BUILD)/synth/vbf_top/netlist.v
TOP_BASE_V    := $(BUILD)/synth/vbf_top_base/netlist.v
SKY130_V      := $(BUILD)/synth/vbf_sky130/netlist.v

# ============================================================================
# Platform
# ============================================================================

.PHONY: platform
platform:
	@$(call staged,platform,flow/platform/make_platform.sh $(FLOW_HOME)/platforms/ihp-sg13g2,$(BUILD)/platform/ihp-sg13g2/lef/sg13g2_tech.lef,\
	  flow/platform/make_platform.sh $(BUILD)/platform/ihp-sg13g2)

# ============================================================================
# Synthesis
# ============================================================================

.PHONY: synth synth-partition synth-top synth-top-base synth-sky130
synth: synth-partition synth-top synth-sky130

synth-partition: platform
	@$(call staged,synth-partition,$(PARTITION_IN),$(PARTITION_V),\
	  rm -rf $(BUILD)/synth/vbf_partition && \
	  $(ORFS) DESIGN_CONFIG=flow/synth/vbf_partition/config.mk synth && \
	  ln -sfn results/ihp-sg13g2/vbf_partition/base/1_2_yosys.v $(PARTITION_V))

# The top stops at the Yosys netlist, because the database step would need
# the partition's abstract, which only the layout flow writes.
synth-top: platform
	@$(call staged,synth-top,$(TOP_IN),$(TOP_V),\
	  rm -rf $(BUILD)/synth/vbf_top && \
	  $(ORFS) DESIGN_CONFIG=flow/synth/vbf_top/config.mk $(call results,vbf_top,ihp-sg13g2)/1_2_yosys.v && \
	  ln -sfn results/ihp-sg13g2/vbf_top/base/1_2_yosys.v $(TOP_V))

# The top's layout base: the same synthesis on a copy of the RTL with
# eco/pass_result.patch taken out, since the mend stage makes that change on
# the routed database (flow/synth/vbf_top_base/config.mk). The patch must
# come out exactly, or the stage fails.
synth-top-base: platform
	@$(call staged,synth-top-base,$(TOP_IN) flow/synth/vbf_top_base eco/pass_result.patch,$(TOP_BASE_V),\
	  rm -rf $(BUILD)/synth/vbf_top_base && mkdir -p $(BUILD)/synth/vbf_top_base/rtl && \
	  cp rtl/top/vbf_sequencer.sv $(BUILD)/synth/vbf_top_base/rtl/ && \
	  patch -R --fuzz=0 --no-backup-if-mismatch $(BUILD)/synth/vbf_top_base/rtl/vbf_sequencer.sv \
	    eco/pass_result.patch && \
	  $(ORFS) DESIGN_CONFIG=flow/synth/vbf_top_base/config.mk \
	    $(abspath $(BUILD))/synth/vbf_top_base/results/ihp-sg13g2/vbf_top_base/base/1_2_yosys.v && \
	  ln -sfn results/ihp-sg13g2/vbf_top_base/base/1_2_yosys.v $(TOP_BASE_V))

synth-sky130:
	@$(call staged,synth-sky130,$(SKY130_IN),$(SKY130_V),\
	  rm -rf $(BUILD)/synth/vbf_sky130 && \
	  $(ORFS) DESIGN_CONFIG=flow/synth/vbf_sky130/config.mk synth && \
	  ln -sfn results/sky130hd/vbf_sky130/base/1_2_yosys.v $(SKY130_V))

# ============================================================================
# Checks and reports
# ============================================================================

.PHONY: check-macros counts mapping

# Each netlist must pass, and two netlists with one macro removed must fail:
# the kept top case, and a copy of the partition netlist without its first
# bank, which is cut at run time so that it follows PAIR_CHANNELS.
MISSING_BANK := $(BUILD)/synth/checks/vbf_partition_missing_bank.v

check-macros: synth
	$(PYTHON) scripts/check_macros.py vbf_partition $(PARTITION_V)
	$(PYTHON) scripts/check_macros.py vbf_top $(TOP_V)
	$(PYTHON) scripts/check_macros.py vbf_sky130 $(SKY130_V)
	@mkdir -p $(dir $(MISSING_BANK))
	@awk '/^  RM_IHPSG13_2P_1024x32_c2_bm_bist / && !done { skip = 1 } \
	  skip { if ($$0 ~ /^  \);/) { skip = 0; done = 1 }; next } { print }' \
	  $(PARTITION_V) > $(MISSING_BANK)
	@for case in vbf_top:tests/cases/check_macros/vbf_top_missing_table.v \
	             vbf_partition:$(MISSING_BANK); do \
	  if $(PYTHON) scripts/check_macros.py $${case%%:*} $${case#*:}; then \
	    echo "check_macros: $${case#*:} passed with a macro removed" >&2; exit 1; \
	  fi; \
	  echo "check_macros: $${case#*:} fails, as it must"; \
	done

counts: synth
	$(PYTHON) scripts/count_cells.py --json $(BUILD)/synth/counts.json \
	  vbf_partition=$(PARTITION_V) vbf_top=$(TOP_V) vbf_sky130=$(SKY130_V)

mapping: synth
	$(PYTHON) scripts/memory_mapping.py --ihp-partition $(PARTITION_V) --ihp-top $(TOP_V) \
	  --sky130 $(SKY130_V) --output doc/memory_mapping.rst

# ============================================================================
# Layout stages
# ============================================================================

-include flow/pnr.mk
-include flow/flat.mk
-include flow/clocks.mk
-include flow/sim.mk
include flow/handoff.mk

# ============================================================================
# Sign-off
# ============================================================================

# Every file that a sign-off configuration names under build/: the layout of
# both levels, the partition's views and the synthesized netlists that
# files.synth gives (the top's layout starts from its own layout base, so
# layout alone leaves build/synth/vbf_top/netlist.v unbuilt).
.PHONY: signoff-inputs
signoff-inputs: layout views-partition synth

# Each build file that a step of the sign-off script reads must be made by a
# make target of an earlier step. The cases must fail: the script with its
# first step as it was (layout and views only, without the synthesized
# netlists) and a configuration that names a file no target makes.
SIGNOFF_INPUT_CASES := $(BUILD)/checks/signoff_inputs

.PHONY: check-signoff-inputs check-signoff-inputs-cases
check-signoff-inputs:
	$(PYTHON) scripts/check_signoff_inputs.py

check-signoff-inputs-cases:
	@mkdir -p $(SIGNOFF_INPUT_CASES)
	@sed 's/make -j 2 signoff-inputs$$/make -j 2 layout views-partition/' scripts/signoff.sh \
	  > $(SIGNOFF_INPUT_CASES)/layout_only.sh
	@! cmp -s scripts/signoff.sh $(SIGNOFF_INPUT_CASES)/layout_only.sh || \
	  { echo "check-signoff-inputs-cases: the layout step was not found in scripts/signoff.sh" >&2; exit 1; }
	@printf 'check layout make -j 2 signoff-inputs\ncheck case signoff run tests/cases/signoff_inputs/unknown_file.toml\n' \
	  > $(SIGNOFF_INPUT_CASES)/unknown_file.sh
	@for case in layout_only:build/synth/vbf_top/netlist.v unknown_file:build/elsewhere/netlist.v; do \
	  script=$(SIGNOFF_INPUT_CASES)/$${case%%:*}.sh; \
	  if $(PYTHON) scripts/check_signoff_inputs.py --script $$script > $$script.log 2>&1; then \
	    echo "check-signoff-inputs-cases: $$script passed" >&2; exit 1; fi; \
	  grep -q "$${case#*:}" $$script.log || \
	    { echo "check-signoff-inputs-cases: $$script failed without naming $${case#*:}" >&2; cat $$script.log >&2; exit 1; }; \
	  echo "check-signoff-inputs-cases: $${case%%:*} fails on $${case#*:}, as it must"; \
	done

# Both levels to GDS, the sign-off command on each level and the project's
# own checks. Every step runs, and the target fails at the end if one failed.
.PHONY: signoff
signoff:
	bash scripts/signoff.sh

# ============================================================================
# Continuous integration
# ============================================================================

.PHONY: ci test-model
ci:
	bash scripts/ci.sh

test-model:
	$(PYTHON) -m pytest -q tests/test_model.py
