PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# DESIGN
export DESIGN_NAME = wce_link
export DESIGN_NICKNAME = wce_link
export PLATFORM = asap7

export VERILOG_FILES = $(PROJECT_ROOT)/rtl/common/wce_pkg.sv \
                       $(PROJECT_ROOT)/rtl/common/wce_sync.sv \
                       $(PROJECT_ROOT)/rtl/common/wce_reset_sync.sv \
                       $(PROJECT_ROOT)/rtl/common/wce_clock_gate.sv \
                       $(PROJECT_ROOT)/rtl/common/wce_clock_mux.sv \
                       $(PROJECT_ROOT)/rtl/common/wce_clock_switch.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/link/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/wce_link/full_rate.sdc

# SYNTHESIS
# The slow corner sets the mapping. LVT comes first, so that the flops and
# the flow's tie and buffer cells are LVT, and ABC picks among all three
# flavours for the logic.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The stock adder map (FAx1, HAxp5) and the generic ABC pass give slow
# arithmetic at 1 GHz, so both are off and the ABC speed script maps alone.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

export SKIP_REPORT_METRICS = 1
