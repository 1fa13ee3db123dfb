# Alderney-AVE flow settings

export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
export FLOW_DIR = $(PROJECT_DIR)/flow

export DESIGN_NAME = alderney_ave
export DESIGN_NICKNAME = alderney_ave
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_DIR)/build/tech/asap7_m7

# Sources and constraints
# The clock gate wrapper is synthesized as the kit's clock-gating cell.
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(filter-out rtl/ave_clock_gate.sv,$(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))) \
                        $(FLOW_DIR)/synth/ave_clock_gate.v
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FLOW_DIR)/sdc/flow.sdc
export ALDERNEY_SDC = $(SDC_FILE)
export ALDERNEY_SDC_DIR = $(FLOW_DIR)/sdc

# Libraries and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Stage settings
include $(FLOW_DIR)/stages/synth.mk
include $(FLOW_DIR)/stages/floorplan.mk
include $(FLOW_DIR)/stages/place.mk
include $(FLOW_DIR)/stages/cts.mk
include $(FLOW_DIR)/stages/route.mk
include $(FLOW_DIR)/stages/final.mk
