# ============================================================================
# config.mk
# ORFS synthesis of vbf_top, IHP SG13G2
# ============================================================================

export DESIGN_NAME        = vbf_top
export DESIGN_NICKNAME    = vbf_top
export PLATFORM           = ihp-sg13g2

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export PLATFORM_DIR       = $(ROOT)/build/platform/ihp-sg13g2

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

# The partition is read only for its ports and left as a black box.
export VERILOG_FILES      = $(COMMON_RTL) \
                            $(ROOT)/rtl/ihp/vbf_clock_gate.sv \
                            $(ROOT)/rtl/ihp/vbf_trace_bank.sv \
                            $(ROOT)/rtl/ihp/vbf_geometry_table.sv \
                            $(PARTITION_RTL) \
                            $(TOP_RTL)
export SYNTH_BLACKBOXES   = vbf_partition
export SYNTH_CANONICALIZE_TCL = $(ROOT)/flow/synth/vbf_top/canonicalize.tcl
export SDC_FILE           = $(ROOT)/flow/constraints/vbf_top.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 9765.625

# ----------------------------------------------------------------------------
# Geometry table macro
# ----------------------------------------------------------------------------

TABLE                     = RM_IHPSG13_1P_64x64_c2_bm_bist

export ADDITIONAL_LEFS    = $(IHP_SRAM)/lef/$(TABLE).lef
export ADDITIONAL_GDS     = $(IHP_SRAM)/gds/$(TABLE).gds
export ADDITIONAL_SLOW_LIBS = $(IHP_SRAM)/lib/$(TABLE)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(IHP_SRAM)/lib/$(TABLE)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(IHP_SRAM)/lib/$(TABLE)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS    = $(ADDITIONAL_SLOW_LIBS)

# The bank's Liberty only declares the macro, so that the partition RTL
# elaborates before the partition is boxed. No bank lands in this netlist.
export ADDITIONAL_SLOW_LIBS += $(IHP_SRAM)/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Map against the slow corner, where setup is signed off.
export LIB_FILES          = $(SLOW_LIB_FILES)

export SYNTH_HIERARCHICAL = 1
