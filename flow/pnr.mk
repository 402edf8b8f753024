# ============================================================================
# pnr.mk
# Layout stages of both levels, partition views, checks
# ============================================================================

PNR_BUILD    := $(abspath $(BUILD))/pnr
PNR_SCRIPTS  := flow/pnr
PART_DIR     := $(PNR_BUILD)/vbf_partition
TOP_DIR      := $(PNR_BUILD)/vbf_top
PNR_COMMON   := $(PNR_SCRIPTS)/common.tcl $(PNR_SCRIPTS)/run_stage.sh $(STAMPS)/platform

# Thread counts are fixed, since a run repeats exactly only at one count.
export PNR_THREADS := 8

# The top is built on the partition's views from this stage. Views from the
# tree stage let the top start before the partition is routed.
PARTITION_VIEWS ?= final
VIEW_DIR     := $(PART_DIR)/views$(if $(filter final,$(PARTITION_VIEWS)),,-$(PARTITION_VIEWS))

# $(1) level, $(2) stage, $(3) inputs, $(4) extra settings
pnr_stage = $(call staged,pnr-$(1)-$(2),$(3) $(PNR_SCRIPTS)/$(2).tcl $(PNR_COMMON),$(PNR_BUILD)/$(1)/$(2).odb,\
  PNR_BUILD=$(PNR_BUILD) $(PNR_SCRIPTS)/run_stage.sh $(1) $(2) $(2) $(4))

.PHONY: floorplan-partition place-partition cts-partition grt-partition route-partition final-partition \
        views-partition floorplan-top place-top cts-top grt-top route-top final-top layout \
        check-floorplan check-floorplan-partition

layout: final-partition final-top

# ============================================================================
# Partition
# ============================================================================

floorplan-partition: synth-partition
	@$(call pnr_stage,vbf_partition,floorplan,$(PARTITION_V))
	@$(call pnr_stage,vbf_partition,pdn,$(PART_DIR)/floorplan.odb)

place-partition: floorplan-partition
	@$(call pnr_stage,vbf_partition,place,$(PART_DIR)/pdn.odb flow/constraints/vbf_partition.func.sdc)

cts-partition: place-partition
	@$(call pnr_stage,vbf_partition,cts,$(PART_DIR)/place.odb flow/constraints/vbf_partition.func.sdc)

grt-partition: cts-partition
	@$(call pnr_stage,vbf_partition,grt,$(PART_DIR)/cts.odb)

route-partition: grt-partition
	@$(call pnr_stage,vbf_partition,route,$(PART_DIR)/grt.odb)

final-partition: route-partition
	@$(call pnr_stage,vbf_partition,final,$(PART_DIR)/route.odb)

# Each Liberty view is written in a session of its own, since with several
# corners loaded the fast view gets the slow clock-to-output.
VIEW_STAGE_IN = $(PART_DIR)/$(PARTITION_VIEWS).odb $(PNR_SCRIPTS)/abstract.tcl $(PNR_COMMON) \
                flow/constraints/vbf_partition.func.sdc \
                $(if $(filter final,$(PARTITION_VIEWS)),$(PART_DIR)/final.spef)
view_cmd = PNR_BUILD=$(PNR_BUILD) $(PNR_SCRIPTS)/run_stage.sh vbf_partition abstract views_$(PARTITION_VIEWS)_$(1) \
  ABSTRACT_CORNER=$(1) ABSTRACT_STAGE=$(PARTITION_VIEWS) ABSTRACT_DIR=$(VIEW_DIR)

views-partition: $(if $(filter final,$(PARTITION_VIEWS)),final-partition,$(PARTITION_VIEWS)-partition)
	@$(call staged,views-$(PARTITION_VIEWS)-slow,$(VIEW_STAGE_IN),$(VIEW_DIR)/vbf_partition_slow.lib,$(call view_cmd,slow))
	@$(call staged,views-$(PARTITION_VIEWS)-typ,$(VIEW_STAGE_IN),$(VIEW_DIR)/vbf_partition_typ.lib,$(call view_cmd,typ))
	@$(call staged,views-$(PARTITION_VIEWS)-fast,$(VIEW_STAGE_IN),$(VIEW_DIR)/vbf_partition_fast.lib,$(call view_cmd,fast))

# ============================================================================
# Top
# ============================================================================

TOP_VIEWS := $(VIEW_DIR)/vbf_partition.lef $(VIEW_DIR)/vbf_partition_slow.lib \
             $(VIEW_DIR)/vbf_partition_typ.lib $(VIEW_DIR)/vbf_partition_fast.lib
TOP_ENV   := ABSTRACT_DIR=$(VIEW_DIR) PARTITION_GDS=$(PART_DIR)/final.gds

floorplan-top: synth-top views-partition
	@$(call pnr_stage,vbf_top,floorplan,$(TOP_V) $(TOP_VIEWS),$(TOP_ENV))
	@$(call pnr_stage,vbf_top,pdn,$(TOP_DIR)/floorplan.odb,$(TOP_ENV))

place-top: floorplan-top
	@$(call pnr_stage,vbf_top,place,$(TOP_DIR)/pdn.odb flow/constraints/vbf_top.func.sdc,$(TOP_ENV))

cts-top: place-top
	@$(call pnr_stage,vbf_top,cts,$(TOP_DIR)/place.odb flow/constraints/vbf_top.func.sdc,$(TOP_ENV))

grt-top: cts-top
	@$(call pnr_stage,vbf_top,grt,$(TOP_DIR)/cts.odb,$(TOP_ENV))

route-top: grt-top
	@$(call pnr_stage,vbf_top,route,$(TOP_DIR)/grt.odb,$(TOP_ENV))

final-top: route-top $(if $(filter final,$(PARTITION_VIEWS)),final-partition)
	@$(call pnr_stage,vbf_top,final,$(TOP_DIR)/route.odb $(PART_DIR)/final.gds,$(TOP_ENV))

# ============================================================================
# Checks
# ============================================================================

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --build $(PNR_BUILD)

# The partition alone, as CI places it
check-floorplan-partition:
	$(PYTHON) scripts/check_floorplan.py --build $(PNR_BUILD) --level vbf_partition
