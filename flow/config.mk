export DESIGN_NAME = bpd
export PLATFORM = sky130hd

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
RTL_DIR ?= $(PROJECT_ROOT)/rtl
FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow
COEF_WIDTH ?= 12

export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = COEF_WIDTH $(COEF_WIDTH)
export SDC_FILE = $(PROJECT_ROOT)/constraints/bpd_func.sdc
export SHIFT_SDC_FILE = $(PROJECT_ROOT)/constraints/bpd_shift.sdc

# macros
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export SRAM_MASTER = $(SRAM)
export ADDITIONAL_LEFS = $(FLOW_BUILD)/views/$(SRAM).lef
export ADDITIONAL_LIBS = $(FLOW_BUILD)/views/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_GDS = $(SRAM_KIT)/gds/$(SRAM).gds

# corners
CELL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 0.05

# the platform would map against the typical corner
override export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = $(shell awk '$$1 == "set" && $$2 == "core_period" {print $$3 * 1000}' $(PROJECT_ROOT)/constraints/bpd_common.sdc)
# enable flops would become sedfxtp under scan, twice the delay of sdfxtp
export DONT_USE_CELLS = sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# floorplan
export CORE_UTILIZATION = 45
# the limits' goal for the die area (um2), which bounds the outline
export DIE_AREA_MAX = 5700000
export MACRO_CHANNEL = 40
export MACRO_HALO = 10
export MACRO_ROW_GAP = 90
export MACRO_GRID = 6.9
# Macro tops sit this far above a multiple of the 6.9 um gcell. A gcell
# that a macro covers in part has no vertical capacity left for the global
# router, and the top pins lie in the gcell at the top edge: with the tops
# 1.27 um above a gcell line global routing stopped with 23 edges over
# there (run 12, attempt 1), and with the macros moved onto the lines it
# converged in 10 extra iterations (16 at 0.8 um, the offset of runs 5 to
# 11) on the same tree database.
export MACRO_GRID_OFFSET ?= 0.0
# 44 met2 tracks
export NORTH_PIN_PITCH = 20.24

# scan
export SCAN_CHAINS = 8

# placement and routing
export PLACE_DENSITY = 0.50
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export PDN_TOP_LAYER = met5
