# ==========================================================================
# config.mk  ORFS synthesis configuration of crevasse_hca
# ==========================================================================

export DESIGN_NAME            = crevasse_hca
export DESIGN_NICKNAME        = crevasse_hca

include $(PROJECT_ROOT)/flow/common/synth.mk

# Sources
TOP_RTL                      ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.v) \
                                       $(wildcard $(PROJECT_ROOT)/rtl/top/*.v))
export VERILOG_FILES          = $(TOP_RTL)
export SDC_FILE               = $(PROJECT_ROOT)/constraints/crevasse_hca.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 892.857

# Hardened lane and packet buffer
# hca_lane comes in as its abstract and Liberty view, written from the
# lane's layout, so its RTL is not read here.
KIT_DIR                       = $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS        = $(KIT_DIR)/lef/fakeram_256x128.lef $(TOP_LANE_LEF)
export ADDITIONAL_LIBS        = $(KIT_DIR)/lib/NLDM/fakeram_256x128.lib $(TOP_LANE_LIB)

# The lane's memories never reach the top netlist, but slang elaborates
# every module it reads, their wrappers in rtl/common too.
export ADDITIONAL_LIBS       += $(KIT_DIR)/lib/NLDM/fakeram_256x64.lib \
                                $(KIT_DIR)/lib/NLDM/fakeregfile_128x64.lib
