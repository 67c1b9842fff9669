# ==========================================================================
# config.mk  ORFS synthesis configuration of hca_lane
# ==========================================================================

export DESIGN_NAME            = hca_lane
export DESIGN_NICKNAME        = hca_lane

include $(PROJECT_ROOT)/flow/common/synth.mk

# Sources
LANE_COMMON                   = hca_sync hca_reset_sync hca_ram_256x64 hca_regfile_128x64
LANE_RTL                     ?= $(LANE_COMMON:%=$(PROJECT_ROOT)/rtl/common/%.v) \
                                $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane/*.v))
export VERILOG_FILES          = $(LANE_RTL)
export SDC_FILE               = $(PROJECT_ROOT)/constraints/hca_lane.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 892.857

# Macros
KIT_DIR                       = $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS        = $(KIT_DIR)/lef/fakeram_256x64.lef \
                                $(KIT_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS        = $(KIT_DIR)/lib/NLDM/fakeram_256x64.lib \
                                $(KIT_DIR)/lib/NLDM/fakeregfile_128x64.lib
