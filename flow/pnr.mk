# ============================================================================
# pnr.mk
# Floorplan, grid, placement and abstract targets
# ============================================================================

PNR_ROOT     ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PNR_BUILD    ?= $(PNR_ROOT)/build/pnr
PNR_PLATFORM ?= $(PNR_ROOT)/build/platform/ihp-sg13g2
PNR_SRAM     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PNR_SCRIPTS  := $(PNR_ROOT)/flow/pnr
OPENROAD     ?= openroad

PART_DIR     := $(PNR_BUILD)/vbf_partition
TOP_DIR      := $(PNR_BUILD)/vbf_top
ABSTRACT_DIR := $(PART_DIR)/abstract
PNR_COMMON   := $(PNR_SCRIPTS)/common.tcl

# save_image runs headless on Qt's offscreen platform.
pnr_env = PNR_LEVEL=$(1) \
          PNR_DIR=$(PNR_BUILD)/$(1) \
          PLATFORM_DIR=$(PNR_PLATFORM) \
          SRAM_DIR=$(PNR_SRAM) \
          NETLIST=$(PNR_ROOT)/build/synth/$(1)/netlist.v \
          SDC_FUNC=$(PNR_ROOT)/flow/constraints/$(1).func.sdc \
          ABSTRACT_DIR=$(ABSTRACT_DIR) \
          QT_QPA_PLATFORM=offscreen

# $(1) level, $(2) stage script, $(3) log name, $(4) extra environment
define pnr_run
	@mkdir -p $(PNR_BUILD)/$(1)/logs
	@echo "pnr: $(1) $(3)"
	@start=$$(date +%s); \
	if $(call pnr_env,$(1)) $(4) $(OPENROAD) -no_init -exit $(PNR_SCRIPTS)/$(2).tcl \
	    > $(PNR_BUILD)/$(1)/logs/$(3).log 2>&1; then \
	  echo "pnr: $(1) $(3) done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 20 $(PNR_BUILD)/$(1)/logs/$(3).log; exit 1; \
	fi
endef

.PHONY: floorplan-partition place-partition abstract-partition floorplan-top place-top check-floorplan check-floorplan-partition

floorplan-partition: $(PART_DIR)/pdn.odb
place-partition:     $(PART_DIR)/place.odb
abstract-partition:  $(ABSTRACT_DIR)/vbf_partition.lef $(ABSTRACT_DIR)/vbf_partition_fast.lib
floorplan-top:       $(TOP_DIR)/pdn.odb
place-top:           $(TOP_DIR)/place.odb

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

$(PART_DIR)/floorplan.odb: $(PNR_ROOT)/build/synth/vbf_partition/netlist.v $(PNR_SCRIPTS)/floorplan.tcl $(PNR_COMMON)
	$(call pnr_run,vbf_partition,floorplan,floorplan)

$(PART_DIR)/pdn.odb: $(PART_DIR)/floorplan.odb $(PNR_SCRIPTS)/pdn.tcl
	$(call pnr_run,vbf_partition,pdn,pdn)

$(PART_DIR)/place.odb: $(PART_DIR)/pdn.odb $(PNR_SCRIPTS)/place.tcl $(PNR_ROOT)/flow/constraints/vbf_partition.func.sdc
	$(call pnr_run,vbf_partition,place,place)

# Each Liberty view is written in a session of its own.
$(ABSTRACT_DIR)/vbf_partition.lef $(ABSTRACT_DIR)/vbf_partition_slow.lib &: $(PART_DIR)/place.odb $(PNR_SCRIPTS)/abstract.tcl
	$(call pnr_run,vbf_partition,abstract,abstract_slow,ABSTRACT_CORNER=slow)

$(ABSTRACT_DIR)/vbf_partition_fast.lib: $(PART_DIR)/place.odb $(PNR_SCRIPTS)/abstract.tcl
	$(call pnr_run,vbf_partition,abstract,abstract_fast,ABSTRACT_CORNER=fast)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

$(TOP_DIR)/floorplan.odb: $(PNR_ROOT)/build/synth/vbf_top/netlist.v $(ABSTRACT_DIR)/vbf_partition.lef \
                          $(ABSTRACT_DIR)/vbf_partition_slow.lib $(ABSTRACT_DIR)/vbf_partition_fast.lib \
                          $(PNR_SCRIPTS)/floorplan.tcl $(PNR_COMMON)
	$(call pnr_run,vbf_top,floorplan,floorplan)

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/floorplan.odb $(PNR_SCRIPTS)/pdn.tcl
	$(call pnr_run,vbf_top,pdn,pdn)

$(TOP_DIR)/place.odb: $(TOP_DIR)/pdn.odb $(PNR_SCRIPTS)/place.tcl $(PNR_ROOT)/flow/constraints/vbf_top.func.sdc
	$(call pnr_run,vbf_top,place,place)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan:
	python3 $(PNR_ROOT)/scripts/check_floorplan.py --build $(PNR_BUILD)

# The partition alone, as CI places it
check-floorplan-partition:
	python3 $(PNR_ROOT)/scripts/check_floorplan.py --build $(PNR_BUILD) --level vbf_partition
