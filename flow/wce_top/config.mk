TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME = wce_top
export DESIGN_NICKNAME = wce_top

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/common/, \
                         wce_pkg.sv wce_sync.sv wce_reset_sync.sv wce_clock_gate.sv \
                         wce_clock_mux.sv wce_clock_switch.sv wce_sram_128x64.sv wce_check_arm.sv) \
                       $(PROJECT_ROOT)/rtl/model/fakeregfile_128x64.sv \
                       $(LINK_BLACKBOX) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(TOP_FLOW_DIR)/synth.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# PARTITION AND MACRO VIEWS
# wce_link and the register file are read as Liberty cells, which makes Yosys
# keep them as black boxes. The partition's slow view serves synthesis, and
# its ports come from a declaration written from its LEF (blackbox.py).
LINK_VIEWS ?= $(PROJECT_ROOT)/build/wce_link/views
LINK_BLACKBOX ?= $(PROJECT_ROOT)/build/wce_top/wce_link_blackbox.v
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(LINK_VIEWS)/wce_link.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(LINK_VIEWS)/wce_link_SS.lib

# MAPPING
# Mapping at the slow corner with all three flavours lets ABC take the faster
# cells on the long paths. The stock adder cells (FAx1, HAxp5) are slow at
# 1.0 GHz, so adders are left to ABC. DFFHQx4 has no scan twin and is barred
# on make's command line, because the platform sets DONT_USE_CELLS itself.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
