# ============================================================================
# common.mk
# ORFS synthesis settings shared by every level
# ============================================================================

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
IHP_SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SKY_SRAM  := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

export WORK_HOME          = $(ROOT)/build/synth/$(DESIGN_NICKNAME)
export NUM_CORES          = 4

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang

COMMON_RTL    = $(ROOT)/rtl/common/vbf_pkg.sv \
                $(ROOT)/rtl/common/vbf_sync.sv \
                $(ROOT)/rtl/common/vbf_reset_sync.sv
PARTITION_RTL = $(sort $(wildcard $(ROOT)/rtl/partition/*.sv))
TOP_RTL       = $(sort $(wildcard $(ROOT)/rtl/top/*.sv))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export ABC_AREA           = 1
export SYNTH_REPEATABLE_BUILD = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The buffers that ABC inserts are removed at the floorplan, where
# repair_design buffers the nets again with placement in view.
export REMOVE_ABC_BUFFERS = 1
