# ============================================================================
# config.mk
# ORFS synthesis of the flat sky130 reference
# ============================================================================

export DESIGN_NAME        = vbf_top
export DESIGN_NICKNAME    = vbf_sky130
export PLATFORM           = sky130hd

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

export VERILOG_FILES      = $(COMMON_RTL) \
                            $(ROOT)/rtl/sky130/vbf_clock_gate.sv \
                            $(ROOT)/rtl/sky130/vbf_trace_bank.sv \
                            $(ROOT)/rtl/sky130/vbf_geometry_table.sv \
                            $(PARTITION_RTL) \
                            $(TOP_RTL)
export SDC_FILE           = $(ROOT)/flow/constraints/vbf_sky130.sdc
export ABC_CLOCK_PERIOD_IN_PS = 13020.833

# ----------------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------------

# The OpenRAM macros ship a typical view only.
BANK_HALF                 = sky130_sram_2kbyte_1rw1r_32x512_8
TABLE_HALF                = sky130_sram_1kbyte_1rw1r_32x256_8

export ADDITIONAL_LEFS    = $(SKY_SRAM)/lef/$(BANK_HALF).lef \
                            $(SKY_SRAM)/lef/$(TABLE_HALF).lef
export ADDITIONAL_GDS     = $(SKY_SRAM)/gds/$(BANK_HALF).gds \
                            $(SKY_SRAM)/gds/$(TABLE_HALF).gds
export ADDITIONAL_LIBS    = $(SKY_SRAM)/lib/$(BANK_HALF)_TT_1p8V_25C.lib \
                            $(SKY_SRAM)/lib/$(TABLE_HALF)_TT_1p8V_25C.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# One netlist for the whole design, partitions included.
export SYNTH_HIERARCHICAL = 0
