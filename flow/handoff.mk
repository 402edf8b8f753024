# ============================================================================
# handoff.mk
# Hand-off package of the block for chip integration
# ============================================================================

# HANDOFF_FROM names the signed-off build that is packaged, by default this
# one. The package is written under this build and its text views are
# copied to handoff/, to be committed.
HANDOFF_FROM     ?= $(BUILD)
HANDOFF_BUILD    := $(abspath $(BUILD))/handoff
HANDOFF_PACKAGE  := $(HANDOFF_BUILD)/package
HANDOFF_WORK     := $(HANDOFF_BUILD)/work
HANDOFF_DIR      := handoff
HANDOFF_PNR      := $(abspath $(HANDOFF_FROM))/pnr
HANDOFF_VIEWS    := $(HANDOFF_PNR)/vbf_partition/views
HANDOFF_PLATFORM := $(abspath $(HANDOFF_FROM))/platform/ihp-sg13g2
HANDOFF_LEVELS   := vbf_partition vbf_top
HANDOFF_CORNERS  := slow typ fast
HANDOFF_MODES    := func shift

# Sessions run four at a time with one thread each.
HANDOFF_JOBS     := 4
KLAYOUT_PYTHON   ?= $(PYTHON_EXE)

HANDOFF_INPUTS := \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach file,final.odb final.spef final.gds final.v reports/scan_chains.txt,\
    $(HANDOFF_PNR)/$(level)/$(file))) \
  $(HANDOFF_VIEWS)/vbf_partition.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/vbf_partition_$(corner).lib) \
  $(foreach level,vbf_partition vbf_top vbf_sky130,$(abspath $(HANDOFF_FROM))/synth/$(level)/netlist.v) \
  $(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),flow/constraints/$(level).$(mode).sdc))

# One session: $(1) level, $(2) step, $(3) corner, $(4) log, $(5) more settings
handoff_session = PNR_BUILD=$(HANDOFF_WORK) PNR_THREADS=1 PNR_PLATFORM=$(HANDOFF_PLATFORM) \
  flow/pnr/run_stage.sh $(1) handoff $(4) HANDOFF_STEP=$(2) HANDOFF_CORNER=$(3) \
  HANDOFF_SOURCE=$(HANDOFF_PNR)/$(1) HANDOFF_PACKAGE=$(HANDOFF_PACKAGE)/$(1) HANDOFF_WORK=$(HANDOFF_WORK)/$(1) \
  ABSTRACT_DIR=$(HANDOFF_VIEWS) $(5)

# A constraint file of the package and the work files beside it
handoff_sdc    = $(HANDOFF_PACKAGE)/$(1)/$(1).$(2).$(3).sdc
handoff_result = $(HANDOFF_WORK)/$(1)/$(1).$(2).$(3).$(4)

# Views and measures, then the written constraints' timing and the models
HANDOFF_FIRST := \
  $(foreach level,$(HANDOFF_LEVELS),"$(call handoff_session,$(level),views,typ,handoff_views)") \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    "$(call handoff_session,$(level),measure,$(corner),handoff_measure_$(mode)_$(corner),\
      HANDOFF_SDC=$(CURDIR)/flow/constraints/$(level).$(mode).sdc \
      HANDOFF_RESULT=$(call handoff_result,$(level),$(mode),$(corner),measure))"))) \
  "$(KLAYOUT_PYTHON) scripts/handoff_gds.py --top $(HANDOFF_PNR)/vbf_top/final.gds \
    --partition $(HANDOFF_PNR)/vbf_partition/final.gds > $(HANDOFF_WORK)/gds.log 2>&1 \
    || { cat $(HANDOFF_WORK)/gds.log; exit 1; }"
HANDOFF_SECOND := \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    "$(call handoff_session,$(level),check,$(corner),handoff_check_$(mode)_$(corner),\
      HANDOFF_SDC=$(call handoff_sdc,$(level),$(mode),$(corner)) \
      HANDOFF_RESULT=$(call handoff_result,$(level),$(mode),$(corner),check))"))) \
  $(foreach corner,$(HANDOFF_CORNERS),\
    "$(call handoff_session,vbf_top,model,$(corner),handoff_model_$(corner),\
      HANDOFF_SDC=$(call handoff_result,vbf_top,func,$(corner),model.sdc))")

.PHONY: handoff
handoff:
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	  if [ ! -s $$file ]; then echo "handoff: missing input $$file" >&2; missing=1; fi; \
	done; \
	if [ -z "$(KLAYOUT_PYTHON)" ]; then echo "handoff: no Python with KLayout (KLAYOUT_PYTHON or PYTHON_EXE)" >&2; missing=1; fi; \
	exit $$missing
	@rm -rf $(HANDOFF_BUILD)
	@mkdir -p $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_PACKAGE)/$(level) $(HANDOFF_WORK)/$(level))
	@date +%s > $(HANDOFF_WORK)/started
	@echo "handoff: packaging $(abspath $(HANDOFF_FROM)) into $(HANDOFF_PACKAGE)"

# Layouts, the partition's timing views and each corner's parasitics
	@for level in $(HANDOFF_LEVELS); do \
	  $(PYTHON) scripts/handoff.py gds $(HANDOFF_PNR)/$$level/final.gds $(HANDOFF_PACKAGE)/$$level/$$level.gds; \
	done
	@for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_VIEWS)/vbf_partition_$$corner.lib $(HANDOFF_PACKAGE)/vbf_partition/; \
	  for level in $(HANDOFF_LEVELS); do \
	    $(PYTHON) scripts/handoff.py spef $(HANDOFF_PNR)/$$level/final.spef \
	      $(HANDOFF_PACKAGE)/$$level/$${level}_$$corner.spef $$corner; \
	  done; \
	done

# Netlists, raw abstracts, the flow's constraints as sign-off reads them, GDS
	@printf '%s\n' $(HANDOFF_FIRST) | xargs -d '\n' -P $(HANDOFF_JOBS) -I COMMAND bash -c COMMAND
	@cat $(HANDOFF_WORK)/gds.log
	@for level in $(HANDOFF_LEVELS); do \
	  cmp -s $(HANDOFF_PACKAGE)/$$level/$$level.v $(HANDOFF_PNR)/$$level/final.v || \
	    { echo "handoff: $$level.v written from final.odb differs from the flow's final.v" >&2; exit 1; }; \
	done

# Abstracts: the partition's supply stripes on TopMetal1 are pins, and
# TopMetal2 is the chip's.
	@$(PYTHON) scripts/handoff.py lef --level vbf_partition --raw $(HANDOFF_WORK)/vbf_partition/vbf_partition.raw.lef \
	  --outline $(HANDOFF_WORK)/vbf_partition/vbf_partition.outline --netlist $(HANDOFF_PACKAGE)/vbf_partition/vbf_partition.v \
	  --layers Metal1,Metal2,Metal3,Metal4,Metal5 --drop TopMetal1,TopMetal2 \
	  --output $(HANDOFF_PACKAGE)/vbf_partition/vbf_partition.lef
	@$(PYTHON) scripts/handoff.py lef --level vbf_top --raw $(HANDOFF_WORK)/vbf_top/vbf_top.raw.lef \
	  --outline $(HANDOFF_WORK)/vbf_top/vbf_top.outline --netlist $(HANDOFF_PACKAGE)/vbf_top/vbf_top.v \
	  --layers Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1 --drop TopMetal2 \
	  --output $(HANDOFF_PACKAGE)/vbf_top/vbf_top.lef

# Constraints that read alone, at each corner
	@for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  $(PYTHON) scripts/handoff.py sdc --source flow/constraints/$$level.$$mode.sdc \
	    --measure $(HANDOFF_WORK)/$$level/$$level.$$mode.$$corner.measure \
	    --level $$level --mode $$mode --corner $$corner --output $(HANDOFF_PACKAGE)/$$level/$$level.$$mode.$$corner.sdc \
	    $$( [ $$level.$$mode = vbf_top.func ] && echo --model $(HANDOFF_WORK)/$$level/$$level.$$mode.$$corner.model.sdc ); \
	done; done; done

# The written constraints must time every port as the flow's do, and the
# top's model is written from them without a driving cell.
	@printf '%s\n' $(HANDOFF_SECOND) | xargs -d '\n' -P $(HANDOFF_JOBS) -I COMMAND bash -c COMMAND
	@$(PYTHON) scripts/handoff.py compare \
	  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    $(call handoff_result,$(level),$(mode),$(corner),measure):$(call handoff_result,$(level),$(mode),$(corner),check))))

# Scan chains and the mapping table
	@$(PYTHON) scripts/handoff.py scan --top-netlist $(HANDOFF_PACKAGE)/vbf_top/vbf_top.v \
	  --top-chains $(HANDOFF_PNR)/vbf_top/reports/scan_chains.txt \
	  --partition-netlist $(HANDOFF_PACKAGE)/vbf_partition/vbf_partition.v \
	  --partition-chains $(HANDOFF_PNR)/vbf_partition/reports/scan_chains.txt \
	  --func-sdc flow/constraints/vbf_top.func.sdc --shift-sdc flow/constraints/vbf_top.shift.sdc \
	  --output $(HANDOFF_PACKAGE)/vbf_top/vbf_top.scan.json
	@$(PYTHON) scripts/handoff.py mapping --build $(abspath $(HANDOFF_FROM)) --package $(HANDOFF_PACKAGE) \
	  --output $(HANDOFF_PACKAGE)/memory_mapping.rst

# Manifest, and the text views into the repository
	@$(PYTHON) scripts/handoff.py manifest --package $(HANDOFF_PACKAGE) --output $(HANDOFF_PACKAGE)/manifest.tsv
	@rm -rf $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)) $(HANDOFF_DIR)/memory_mapping.rst $(HANDOFF_DIR)/manifest.tsv
	@mkdir -p $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level))
	@awk -F '\t' '$$4 == "yes" { print $$1 }' $(HANDOFF_PACKAGE)/manifest.tsv | \
	  while read -r name; do cp $(HANDOFF_PACKAGE)/$$name $(HANDOFF_DIR)/$$name; done
	@cp $(HANDOFF_PACKAGE)/manifest.tsv $(HANDOFF_DIR)/manifest.tsv
	@echo "handoff: package of $$(awk -F '\t' 'NF == 4 && $$1 != "path"' $(HANDOFF_PACKAGE)/manifest.tsv | wc -l)" \
	  "files written in $$(( $$(date +%s) - $$(cat $(HANDOFF_WORK)/started) )) s, text views in $(HANDOFF_DIR)/"
