export DESIGN_NAME = quail_acq
export DESIGN_NICKNAME = quail_acq
export PLATFORM = sky130hd

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
PNR_DIR ?= $(PROJECT_DIR)/build/pnr
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
BANK = sky130_sram_2kbyte_1rw1r_32x512_8
FFT_BUFFER = sky130_sram_1kbyte_1rw1r_32x256_8

# inputs
export SDC_FILE = $(PROJECT_DIR)/constraints/quail_acq.sdc
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(BANK).lef $(SRAM_DIR)/lef/$(FFT_BUFFER).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(BANK).gds $(SRAM_DIR)/gds/$(FFT_BUFFER).gds

# placement is judged at the slow corner; the SRAM views are run-time copies
# without the 0.04 ns pin limit, which the SDC restates
export CORNERS = slow
export SLOW_LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(PNR_DIR)/lib/$(BANK)_TT_1p8V_25C.lib \
	$(PNR_DIR)/lib/$(FFT_BUFFER)_TT_1p8V_25C.lib

# floorplan
export DIE_AREA = 0 0 3445.40 2303.84
export CORE_AREA = 10.12 10.88 3435.28 2292.96
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export IO_PLACER_H = met3
export IO_PLACER_V = met2
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl

# macros
export MACRO_HALO = 10
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export MACRO_CHANNEL = 60
export BANK_CENTRAL_CHANNEL = 300
export BANK_SOUTH_STRIP = 190
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export PRE_TAPCELL_TCL = $(FLOW_DIR)/regions.tcl
export TRACK_PORT_REGION = 180

# taps and grid
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/blockages.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# scan
export SCAN_CHAINS = smp_clk 15 reg_clk 1
export SCAN_SYNC_MODULES = acq_sync acq_reset_sync
export SCAN_SYNC_INSTANCES = $(PNR_DIR)/sync_instances.txt
export SCAN_CHAIN_FILE = $(PNR_DIR)/scan_chains.txt
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# placement
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/before_legalize.tcl
export PRE_CTS_TCL = $(FLOW_DIR)/before_legalize.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/before_legalize.tcl
