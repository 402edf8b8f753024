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

# The top is built on the partition's views from global routing, so that it
# can start while the partition is routed in detail. Sign-off reads the
# views of the final partition, which only their arcs' wire delays set apart.
TOP_VIEW_STAGE := grt
VIEW_DIR       := $(PART_DIR)/views
TOP_VIEW_DIR   := $(PART_DIR)/views-$(TOP_VIEW_STAGE)

# $(1) level, $(2) stage, $(3) inputs, $(4) extra settings
pnr_script = $(firstword $(wildcard $(PNR_SCRIPTS)/$(1).py) $(PNR_SCRIPTS)/$(1).tcl)
pnr_stage = $(call staged,pnr-$(1)-$(2),$(3) $(call pnr_script,$(2)) $(PNR_COMMON),$(PNR_BUILD)/$(1)/$(2).odb,\
  PNR_BUILD=$(PNR_BUILD) $(PNR_SCRIPTS)/run_stage.sh $(1) $(2) $(2) $(4))

.PHONY: floorplan-partition place-partition cts-partition grt-partition route-partition eco-partition final-partition \
        patch-partition patch-top views-partition views-partition-top floorplan-top place-top cts-top grt-top route-top eco-top eco2-top clocks-top trim-top diodes-top nets-top trim2-top mend-top final-top layout \
        check-floorplan check-floorplan-ci

layout: final-partition final-top views-partition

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

eco-partition: route-partition
	@$(call pnr_stage,vbf_partition,eco,$(PART_DIR)/route.odb $(PNR_SCRIPTS)/eco_procs.tcl flow/constraints/vbf_partition.func.sdc)

# Minimum-area patches that the detailed router leaves out
patch-partition: eco-partition
	@$(call pnr_stage,vbf_partition,patch,$(PART_DIR)/eco.odb)

final-partition: patch-partition
	@$(call pnr_stage,vbf_partition,final,$(PART_DIR)/patch.odb $(PNR_SCRIPTS)/metal_fill.py)

# Each Liberty view is written in a session of its own, since with several
# corners loaded the fast view gets the slow clock-to-output.
#   $(1) stage, $(2) folder, $(3) corner
view_inputs = $(PART_DIR)/$(1).odb $(PNR_SCRIPTS)/abstract.tcl $(PNR_COMMON) \
              flow/constraints/vbf_partition.func.sdc $(if $(filter final,$(1)),$(PART_DIR)/final.spef)
view_stage  = $(call staged,views-$(1)-$(3),$(call view_inputs,$(1)),$(2)/vbf_partition_$(3).lib,\
  PNR_BUILD=$(PNR_BUILD) $(PNR_SCRIPTS)/run_stage.sh vbf_partition abstract views_$(1)_$(3) \
  ABSTRACT_CORNER=$(3) ABSTRACT_STAGE=$(1) ABSTRACT_DIR=$(2))

views-partition: final-partition
	@$(call view_stage,final,$(VIEW_DIR),slow)
	@$(call view_stage,final,$(VIEW_DIR),typ)
	@$(call view_stage,final,$(VIEW_DIR),fast)

views-partition-top: $(TOP_VIEW_STAGE)-partition
	@$(call view_stage,$(TOP_VIEW_STAGE),$(TOP_VIEW_DIR),slow)
	@$(call view_stage,$(TOP_VIEW_STAGE),$(TOP_VIEW_DIR),typ)
	@$(call view_stage,$(TOP_VIEW_STAGE),$(TOP_VIEW_DIR),fast)

# The views against sign-off's own parasitics: each corner's view is written
# again from the layout and SPEF of the partition's last sign-off run, whose
# names are flat, and compared with
# the flow's, entry by entry. Fails where an entry differs by more than a
# picosecond, or where sign-off's parasitics are missing.
SIGNOFF_PARASITICS ?= $(BUILD)/signoff/vbf_partition/parasitics
VIEW_CHECK_DIR     := $(PART_DIR)/views-check

.PHONY: views-check
views-check: views-partition
	@mkdir -p $(VIEW_CHECK_DIR)
	@set -e; for corner in slow typ fast; do \
	  spef=$$(ls $(SIGNOFF_PARASITICS)/$${corner}_*.spef 2>/dev/null || true); \
	  if [ $$(echo "$$spef" | wc -w) -ne 1 ]; then \
	    echo "views-check: no single $${corner}_*.spef in $(SIGNOFF_PARASITICS)" >&2; exit 1; fi; \
	  PNR_BUILD=$(PNR_BUILD) $(PNR_SCRIPTS)/run_stage.sh vbf_partition abstract views_check_$$corner \
	    ABSTRACT_CORNER=$$corner ABSTRACT_STAGE=final ABSTRACT_DIR=$(VIEW_CHECK_DIR) ABSTRACT_SPEF=$$spef \
	    ABSTRACT_ODB=$(SIGNOFF_PARASITICS)/../layout/final.odb; \
	  $(PYTHON) scripts/compare_views.py --tolerance 0.001 $(VIEW_DIR)/vbf_partition_$$corner.lib \
	    $(VIEW_CHECK_DIR)/vbf_partition_$$corner.lib | tee $(VIEW_CHECK_DIR)/$$corner.txt; \
	done

# ============================================================================
# Top
# ============================================================================

TOP_VIEWS := $(TOP_VIEW_DIR)/vbf_partition.lef $(TOP_VIEW_DIR)/vbf_partition_slow.lib \
             $(TOP_VIEW_DIR)/vbf_partition_typ.lib $(TOP_VIEW_DIR)/vbf_partition_fast.lib \
             $(TOP_VIEW_DIR)/vbf_partition_slow.arrival $(TOP_VIEW_DIR)/vbf_partition_fast.arrival
TOP_ENV   := ABSTRACT_DIR=$(TOP_VIEW_DIR) PARTITION_GDS=$(PART_DIR)/final.gds

# From the ECO on, the top reads the final partition's views, which sign-off
# reads too: the global-route views' clock arcs run up to 0.12 ns longer, so
# that hold repaired against them would miss on partition outputs.
FINAL_VIEWS    := $(VIEW_DIR)/vbf_partition.lef $(VIEW_DIR)/vbf_partition_slow.lib \
                  $(VIEW_DIR)/vbf_partition_typ.lib $(VIEW_DIR)/vbf_partition_fast.lib \
                  $(VIEW_DIR)/vbf_partition_slow.arrival $(VIEW_DIR)/vbf_partition_fast.arrival
TOP_FINAL_ENV  := ABSTRACT_DIR=$(VIEW_DIR) PARTITION_GDS=$(PART_DIR)/final.gds

floorplan-top: synth-top-base views-partition-top
	@$(call pnr_stage,vbf_top,floorplan,$(TOP_BASE_V) $(TOP_VIEWS),$(TOP_ENV) NETLIST=$(abspath $(TOP_BASE_V)))
	@$(call pnr_stage,vbf_top,pdn,$(TOP_DIR)/floorplan.odb,$(TOP_ENV))

place-top: floorplan-top
	@$(call pnr_stage,vbf_top,place,$(TOP_DIR)/pdn.odb flow/constraints/vbf_top.func.sdc,$(TOP_ENV))

cts-top: place-top
	@$(call pnr_stage,vbf_top,cts,$(TOP_DIR)/place.odb flow/constraints/vbf_top.func.sdc $(TOP_VIEWS) $(PNR_SCRIPTS)/balance.tcl,$(TOP_ENV))

grt-top: cts-top
	@$(call pnr_stage,vbf_top,grt,$(TOP_DIR)/cts.odb,$(TOP_ENV))

route-top: grt-top
	@$(call pnr_stage,vbf_top,route,$(TOP_DIR)/grt.odb,$(TOP_ENV))

# Two rounds of one procedure (eco_round.tcl), each on the wires of the
# database before it, extracted apart and scaled to each corner as sign-off
# reads them: the ECO stage on the routed database, eco2 on the ECO's.
pnr_round = $(call staged,pnr-vbf_top-$(2),$(1) $(PNR_SCRIPTS)/eco_round.tcl $(PNR_SCRIPTS)/eco_procs.tcl $(PNR_SCRIPTS)/balance.tcl \
  flow/constraints/vbf_top.func.sdc flow/constraints/vbf_top.shift.sdc $(FINAL_VIEWS) $(PNR_COMMON),$(TOP_DIR)/$(2).odb,\
  PNR_BUILD=$(PNR_BUILD) $(PNR_SCRIPTS)/run_stage.sh vbf_top eco_round $(2) $(TOP_FINAL_ENV) \
  ECO_SOURCE=$(basename $(notdir $(1))) ECO_TARGET=$(2))

eco-top: route-top views-partition
	@$(call pnr_round,$(TOP_DIR)/route.odb,eco)

eco2-top: eco-top
	@$(call pnr_round,$(TOP_DIR)/eco.odb,eco2)

# The clock trees trimmed on the second round's extracted wires: stray
# leaves moved, buf_16 cells before the register trees and the partitions'
# clock pins (eco_clocks.tcl, clock_trim.tcl)
clocks-top: eco2-top
	@$(call staged,pnr-vbf_top-clocks,$(TOP_DIR)/eco2.odb $(PNR_SCRIPTS)/eco_clocks.tcl $(PNR_SCRIPTS)/clock_trim.tcl \
	  $(PNR_SCRIPTS)/eco_reroute.tcl $(PNR_SCRIPTS)/eco_procs.tcl $(PNR_SCRIPTS)/balance.tcl \
	  flow/constraints/vbf_top.func.sdc $(FINAL_VIEWS) $(PNR_COMMON),$(TOP_DIR)/clocks.odb,\
	  PNR_BUILD=$(PNR_BUILD) $(PNR_SCRIPTS)/run_stage.sh vbf_top eco_clocks clocks $(TOP_FINAL_ENV) ECO_SOURCE=eco2 ECO_TARGET=clocks)

# The last violations, mended by resizing, drivers' buffers and delay cells
# on the clock trim's database, which keeps its wires but on the nets of
# changed cells (eco_trim.tcl)
trim-top: clocks-top
	@$(call staged,pnr-vbf_top-trim,$(TOP_DIR)/clocks.odb $(PNR_SCRIPTS)/eco_trim.tcl $(PNR_SCRIPTS)/eco_procs.tcl \
	  $(PNR_SCRIPTS)/eco_reroute.tcl flow/constraints/vbf_top.func.sdc $(FINAL_VIEWS) $(PNR_COMMON),$(TOP_DIR)/trim.odb,\
	  PNR_BUILD=$(PNR_BUILD) $(PNR_SCRIPTS)/run_stage.sh vbf_top eco_trim trim $(TOP_FINAL_ENV) ECO_SOURCE=clocks ECO_TARGET=trim)

# Antenna diodes beside the partitions' inputs on the trimmed database,
# whose nets alone are routed again (eco_diodes.tcl)
diodes-top: trim-top
	@$(call staged,pnr-vbf_top-diodes,$(TOP_DIR)/trim.odb $(PNR_SCRIPTS)/eco_diodes.tcl $(PNR_SCRIPTS)/eco_procs.tcl \
	  $(PNR_SCRIPTS)/eco_reroute.tcl $(PNR_SCRIPTS)/reroute_procs.tcl flow/constraints/vbf_top.func.sdc \
	  $(FINAL_VIEWS) $(PNR_COMMON),$(TOP_DIR)/diodes.odb,\
	  PNR_BUILD=$(PNR_BUILD) $(PNR_SCRIPTS)/run_stage.sh vbf_top eco_diodes diodes $(TOP_FINAL_ENV) ECO_SOURCE=trim ECO_TARGET=diodes)

# Nets that the diode stage left in violation, routed again in a session of
# their own (eco_nets.tcl)
nets-top: diodes-top
	@$(call staged,pnr-vbf_top-nets,$(TOP_DIR)/diodes.odb $(TOP_DIR)/reports/diodes.drc.rpt $(PNR_SCRIPTS)/eco_nets.tcl \
	  $(PNR_SCRIPTS)/eco_procs.tcl $(PNR_SCRIPTS)/eco_reroute.tcl $(PNR_SCRIPTS)/reroute_procs.tcl \
	  flow/constraints/vbf_top.func.sdc $(FINAL_VIEWS) $(PNR_COMMON),$(TOP_DIR)/nets.odb,\
	  PNR_BUILD=$(PNR_BUILD) $(PNR_SCRIPTS)/run_stage.sh vbf_top eco_nets nets $(TOP_FINAL_ENV) ECO_SOURCE=diodes ECO_TARGET=nets)

# The trim again, for the table SRAM's input nets that the diode stage's
# barriers sent round the macro, over their slew limit (final-22, 58 pins)
trim2-top: nets-top
	@$(call staged,pnr-vbf_top-trim2,$(TOP_DIR)/nets.odb $(PNR_SCRIPTS)/eco_trim.tcl $(PNR_SCRIPTS)/eco_procs.tcl \
	  $(PNR_SCRIPTS)/eco_reroute.tcl flow/constraints/vbf_top.func.sdc $(FINAL_VIEWS) $(PNR_COMMON),$(TOP_DIR)/trim2.odb,\
	  PNR_BUILD=$(PNR_BUILD) $(PNR_SCRIPTS)/run_stage.sh vbf_top eco_trim trim2 $(TOP_FINAL_ENV) ECO_SOURCE=nets ECO_TARGET=trim2)

# The pass-result change of eco/pass_result.patch, made on the routed
# database, and diodes where the strict antenna check needs them (eco_mend.tcl)
mend-top: trim2-top
	@$(call staged,pnr-vbf_top-mend,$(TOP_DIR)/trim2.odb $(PNR_SCRIPTS)/eco_mend.tcl $(PNR_SCRIPTS)/eco_procs.tcl \
	  $(PNR_SCRIPTS)/eco_reroute.tcl $(PNR_SCRIPTS)/reroute_procs.tcl flow/constraints/vbf_top.func.sdc \
	  $(FINAL_VIEWS) $(PNR_COMMON),$(TOP_DIR)/mend.odb,\
	  PNR_BUILD=$(PNR_BUILD) $(PNR_SCRIPTS)/run_stage.sh vbf_top eco_mend mend $(TOP_FINAL_ENV) ECO_SOURCE=trim2 ECO_TARGET=mend)

patch-top: mend-top
	@$(call pnr_stage,vbf_top,patch,$(TOP_DIR)/mend.odb,$(TOP_FINAL_ENV) PATCH_SOURCE=mend)

final-top: patch-top final-partition views-partition
	@$(call pnr_stage,vbf_top,final,$(TOP_DIR)/patch.odb $(PART_DIR)/final.gds $(FINAL_VIEWS) $(PNR_SCRIPTS)/metal_fill.py,$(TOP_FINAL_ENV))

# ============================================================================
# Checks
# ============================================================================

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --build $(PNR_BUILD)

# Every shape of each level's GDS inside its outline
.PHONY: check-outline
check-outline:
	@failed=0; \
	for level in vbf_partition vbf_top; do \
	  $(PYTHON) scripts/check_outline.py $(PNR_BUILD)/$$level/final.gds $(PNR_BUILD)/$$level/final.def --top $$level \
	    || failed=1; \
	done; \
	exit $$failed

# The kit's antenna deck without driver or diode credit beyond each layer,
# on each level's final GDS (the top's holds the partitions), which
# sign-off's antenna check does not see (scripts/antenna_strict.py). Each
# case holds a 0.13 um2 gate on a Metal1 plate: ratios of 770 and 210 must
# fail against the kit's 200, and 190 and 70 must pass.
ANTENNA_LEVELS  ?= vbf_partition vbf_top
ANTENNA_THREADS ?= 4
ANTENNA_CASES   := $(BUILD)/antenna/cases
.PHONY: antenna-strict antenna-strict-cases
antenna-strict:
	@failed=0; \
	for level in $(ANTENNA_LEVELS); do \
	  $(PYTHON) scripts/antenna_strict.py --gds $(PNR_BUILD)/$$level/final.gds --top $$level \
	    --out $(BUILD)/antenna --threads $(ANTENNA_THREADS) || failed=1; \
	done; \
	exit $$failed

antenna-strict-cases:
	@mkdir -p $(ANTENNA_CASES)
	$(PYTHON) scripts/antenna_cases.py $(ANTENNA_CASES)/ratio_770.gds:10.0 $(ANTENNA_CASES)/ratio_210.gds:5.22 \
	  $(ANTENNA_CASES)/ratio_190.gds:4.96 $(ANTENNA_CASES)/ratio_70.gds:3.0
	@for ratio in 770 210; do \
	  if $(PYTHON) scripts/antenna_strict.py --gds $(ANTENNA_CASES)/ratio_$$ratio.gds --top antenna_case \
	      --out $(ANTENNA_CASES)/ratio_$$ratio --threads 1; then \
	    echo "antenna-strict-cases: the gate at a ratio of $$ratio passed" >&2; exit 1; \
	  fi; \
	done
	@for ratio in 190 70; do \
	  $(PYTHON) scripts/antenna_strict.py --gds $(ANTENNA_CASES)/ratio_$$ratio.gds --top antenna_case \
	    --out $(ANTENNA_CASES)/ratio_$$ratio --threads 1 || exit 1; \
	done
	@echo "antenna-strict-cases: the gates at ratios of 770 and 210 fail and those at 190 and 70 pass"

# The mend stage's ports, pin shapes, outline and clock nets against its
# start (scripts/frozen_check.tcl), in place of sign-off's frozen check of
# signoff/vbf_top.mend.toml, which stops on the start's empty special wires.
# The case holds the final top against the second ECO round's database,
# whose clock trees the clock trim changed, and must fail.
.PHONY: mend-frozen mend-frozen-cases
mend-frozen:
	FROZEN_START=$(TOP_DIR)/trim2.odb FROZEN_FINAL=$(TOP_DIR)/final.odb FROZEN_OUT=$(BUILD)/frozen/mend \
	  openroad -no_init -exit scripts/frozen_check.tcl

mend-frozen-cases:
	@mkdir -p $(BUILD)/frozen
	@if FROZEN_START=$(TOP_DIR)/eco2.odb FROZEN_FINAL=$(TOP_DIR)/final.odb FROZEN_OUT=$(BUILD)/frozen/case \
	    openroad -no_init -exit scripts/frozen_check.tcl > $(BUILD)/frozen/case.log 2>&1; then \
	  echo "mend-frozen-cases: eco2 against the final top passed" >&2; exit 1; \
	fi; \
	grep -q "frozen: FAIL" $(BUILD)/frozen/case.log || { tail -n 5 $(BUILD)/frozen/case.log >&2; exit 1; }
	@echo "mend-frozen-cases: eco2 against the final top fails, as it must"

# As CI builds them: the partition placed, the top's floorplan and grid
.PHONY: check-floorplan-ci
check-floorplan-ci:
	$(PYTHON) scripts/check_floorplan.py --build $(PNR_BUILD) --level vbf_partition --level vbf_top --top-stage pdn

# Whether the build of another checkout (OTHER=ITS_ROOT) wrote the same
# stage outputs as this one, byte for byte but for the checkout's folder,
# or, for a database, as DEF
COMPARE_OUTPUTS := synth/vbf_partition/netlist.v synth/vbf_top/netlist.v synth/vbf_top_base/netlist.v pnr/vbf_partition/final.spef \
  $(foreach stage,floorplan pdn place cts grt route eco patch final,pnr/vbf_partition/$(stage).odb) \
  pnr/vbf_partition/final.gds pnr/vbf_partition/views/vbf_partition.lef \
  $(foreach corner,slow typ fast,pnr/vbf_partition/views/vbf_partition_$(corner).lib) \
  $(foreach stage,floorplan pdn place cts grt route eco eco2 clocks trim diodes nets trim2 mend patch final,pnr/vbf_top/$(stage).odb) \
  pnr/vbf_top/final.gds

.PHONY: compare-builds
compare-builds:
	@test -n "$(OTHER)" || { echo "compare-builds: name the other checkout's root as OTHER=" >&2; exit 1; }
	$(PYTHON) scripts/compare_builds.py --def $(CURDIR) $(OTHER) $(COMPARE_OUTPUTS)
