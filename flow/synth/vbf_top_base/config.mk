# ============================================================================
# config.mk
# ORFS synthesis of vbf_top's layout base, IHP SG13G2
# ============================================================================

# The top's layout is placed and routed from the RTL without the change in
# eco/pass_result.patch, which the mend stage makes on the routed database
# (flow/pnr/eco_mend.tcl). The Makefile copies the sequencer and takes the
# patch out of the copy before this runs.

include $(dir $(lastword $(MAKEFILE_LIST)))../vbf_top/config.mk

export DESIGN_NICKNAME    = vbf_top_base
BASE_RTL                  = $(ROOT)/build/synth/vbf_top_base/rtl
export VERILOG_FILES     := $(patsubst $(ROOT)/rtl/top/vbf_sequencer.sv,$(BASE_RTL)/vbf_sequencer.sv,$(VERILOG_FILES))
