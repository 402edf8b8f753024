# ============================================================================
# config.mk
# ORFS synthesis of vbf_partition, IHP SG13G2
# ============================================================================

export DESIGN_NAME        = vbf_partition
export DESIGN_NICKNAME    = vbf_partition
export PLATFORM           = ihp-sg13g2

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export PLATFORM_DIR       = $(ROOT)/build/platform/ihp-sg13g2

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

export VERILOG_FILES      = $(COMMON_RTL) \
                            $(ROOT)/rtl/ihp/vbf_clock_gate.sv \
                            $(ROOT)/rtl/ihp/vbf_trace_bank.sv \
                            $(PARTITION_RTL)
export SDC_FILE           = $(ROOT)/flow/constraints/vbf_partition.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 9765.625

# ----------------------------------------------------------------------------
# Trace bank macro
# ----------------------------------------------------------------------------

BANK                      = RM_IHPSG13_2P_1024x32_c2_bm_bist

export ADDITIONAL_LEFS    = $(IHP_SRAM)/lef/$(BANK).lef
export ADDITIONAL_GDS     = $(IHP_SRAM)/gds/$(BANK).gds
export ADDITIONAL_SLOW_LIBS = $(IHP_SRAM)/lib/$(BANK)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(IHP_SRAM)/lib/$(BANK)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(IHP_SRAM)/lib/$(BANK)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS    = $(ADDITIONAL_SLOW_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Map against the slow corner, where setup is signed off, so that ABC's
# delay target means the same as the sign-off period.
export LIB_FILES          = $(SLOW_LIB_FILES)

# Channels stay separate modules, so that equal registers are not merged
# across channels and the floorplan finds each channel by name. With four
# channels, flat synthesis gave 43,100 logic cells with 46,300 buffers and
# -2.63 ns of slack at the slow corner, against 45,300 cells, 2,100 buffers
# and +1.49 ns kept hierarchical.
export SYNTH_HIERARCHICAL = 1
