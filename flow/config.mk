export DESIGN_NAME = quail_acq
export DESIGN_NICKNAME = quail_acq
export PLATFORM = sky130hd

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
PNR_DIR ?= $(PROJECT_DIR)/build/pnr
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
BANK = sky130_sram_2kbyte_1rw1r_32x512_8
FFT_BUFFER = sky130_sram_1kbyte_1rw1r_32x256_8

# inputs; the SDC leaves scan_en free in the flow, so that its net is
# buffered and the shift paths repaired, and holds scan_mode, which only
# the repair hooks free
export SDC_FILE = $(PROJECT_DIR)/constraints/quail_acq.sdc
export SDC_TEST_CONTROLS = free
# the SRAM LEFs are run-time copies that give every input pin a gate area,
# so that antenna repair protects the nets into them
export ADDITIONAL_LEFS = $(PNR_DIR)/lef/$(BANK).lef $(PNR_DIR)/lef/$(FFT_BUFFER).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(BANK).gds $(SRAM_DIR)/gds/$(FFT_BUFFER).gds

# setup is repaired at ss and hold at ss and ff; the SRAM views are run-time
# copies without the 0.04 ns pin limit, which the SDC restates, and have no
# other corner than typical
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(PNR_DIR)/lib/$(BANK)_TT_1p8V_25C.lib \
	$(PNR_DIR)/lib/$(FFT_BUFFER)_TT_1p8V_25C.lib
export FAST_LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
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
export POST_RESIZE_TCL = $(FLOW_DIR)/long_wires.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/before_legalize.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/before_legalize.tcl

# clock tree: gates split by location, a driver in place of a gate for each
# group of ungated registers, and a drawn tree of inverters from the smp_clk
# pin down to them and to the SRAM clock pins
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/clock_structure.tcl
export CLOCK_STAGE_CELL = sky130_fd_sc_hd__clkinv_16
# input pin (pF) at ss, and double-width met3 or met4 at the maximum RC (pF/um)
export CLOCK_STAGE_PIN_CAP = 0.0383
export CLOCK_STAGE_WIRE_CAP = 0.00025
export CLOCK_STAGE_LOAD = 0.3
export CLOCK_STAGE_FANOUT = 4
export CLOCK_LAST_STAGE_LOADS = 12
export CLOCK_LAST_STAGE_SPAN = 300
# a drawn stage estimated within 0.15 pF is a clkinv_8 (0.26 ns of slew at
# ss there), and a parity stage, which drives one stage input, a clkinv_4
export CLOCK_SMALL_LAST_LOAD = 0.15
export CLOCK_SMALL_LAST_CELL = sky130_fd_sc_hd__clkinv_8
export CLOCK_PARITY_CELL = sky130_fd_sc_hd__clkinv_4
# gate copies with a builder level below them
export CLOCK_GROUP_SINKS = 48
export CLOCK_GROUP_SPAN = 250
# loads that keep clock-pin slew within 150 ps at typical after the routed
# wire: gates in row A, the south strip and the east strip, and every driver
export CLOCK_DIRECT_GATE_LOAD = 0.038
export CLOCK_DIRECT_GATES = *u_ring_gate*
# a gate copy that drives its registers directly takes the smaller size where
# its estimated load is within the figure (pF): sdlclkp_2 gives about 0.2 ns
# of slew at ss into 0.02 pF
export CLOCK_GATE_SIZES = sky130_fd_sc_hd__sdlclkp_2 0.02
export CLOCK_DRIVER_CELL = sky130_fd_sc_hd__clkbuf_16
export CLOCK_DRIVER_LOAD = 0.11
# a driver takes the smallest size whose estimated load stays within the
# figure (pF) that gives about 0.19 ns of slew at ss, under the routed
# repair's test
export CLOCK_DRIVER_SIZES = sky130_fd_sc_hd__clkbuf_4 0.03 sky130_fd_sc_hd__clkbuf_8 0.07
# estimate of a directly driven net: each clock pin from the slow Liberty,
# or CLOCK_SINK_PIN_CAP (pF) where it has none, and leaf wire at the maximum
# RC (pF/um), which the routed nets of the first trials read
export CLOCK_SINK_PIN_CAP = 0.0018
export CLOCK_LEAF_WIRE_CAP = 0.00022
export PRE_CTS_TCL = $(FLOW_DIR)/clock_nets.tcl
# no skew is spent on data paths: the tree delayed SRAM write clocks on
# purpose and reached 4.2 ns of insertion delay against the limit of 3.5.
# Leaves of up to 24 sinks: the builder's single clkbuf_16 over 28 sinks
# read 143 ps of clock-pin slew at typical (trial 9), against sign-off's 150
export CTS_TREE_ARGS = -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
	-max_skew 0.2 -max_slew 0.25 -sink_clustering_size 24 -sink_clustering_max_diameter 250 -useful_skew 0 -no_gate_clones
# leaves and drivers are sized up while their clock pins exceed this slew at
# ss on the placed estimate, which keeps them under the routed repair's test
export CLOCK_LEAF_SLEW = 0.18
export CLOCK_LEAF_START_CELL = sky130_fd_sc_hd__clkbuf_4
# an early branch takes a delay cell at its highest input whose sinks are all
# early, the largest whose delay at ss fits the gap: ahead of a gate, driver
# or SRAM pin as measured ahead of a light load, and ahead of a drawn stage
# only cells that drive its 38 fF input within about 0.4 ns of slew, with
# their delay at 45 fF from an input slew of 0.25 ns
export CLOCK_BALANCE_TOLERANCE = 0.3
export CLOCK_DELAY_CELLS = sky130_fd_sc_hd__clkdlybuf4s50_1 1.0 sky130_fd_sc_hd__clkdlybuf4s25_1 0.56 \
	sky130_fd_sc_hd__clkdlybuf4s15_1 0.47 sky130_fd_sc_hd__clkbuf_2 0.28
export CLOCK_STAGE_DELAY_CELLS = sky130_fd_sc_hd__clkdlybuf4s50_2 1.2 sky130_fd_sc_hd__clkdlybuf4s25_2 0.79 \
	sky130_fd_sc_hd__clkbuf_2 0.5 sky130_fd_sc_hd__clkbuf_8 0.37 sky130_fd_sc_hd__clkbuf_16 0.33
# the tracking port registers' gates and drivers are brought within CLOCK_PORT_BAND of the
# mean arrival, which the port budgets count from, by the size and delay cell that time best
# in place
export CLOCK_PORT_REGISTERS = u_track_port.*
export CLOCK_PORT_BAND = 0.04
export CLOCK_PORT_DELAY_CELLS = sky130_fd_sc_hd__clkbuf_1 0.24 sky130_fd_sc_hd__clkbuf_2 0.27 \
	sky130_fd_sc_hd__clkbuf_4 0.3 sky130_fd_sc_hd__clkbuf_8 0.33 \
	sky130_fd_sc_hd__clkdlybuf4s15_1 0.44 sky130_fd_sc_hd__clkdlybuf4s25_1 0.58
export CLOCK_PORT_STAGE_SIZES = sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
export CLOCK_PORT_DRIVER_SIZES = sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 \
	sky130_fd_sc_hd__clkbuf_16
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/after_clock_tree.tcl
export CLOCKED_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.12
export KEPT_PORT_BUFFERS = trk_handoff*

# routing: antennas are repaired after global routing with a margin, and the
# routed database may take a last repair before the final report
export MIN_CLK_ROUTING_LAYER = met3
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl
export POST_DENSITY_FILL_TCL = $(FLOW_DIR)/routed_eco.tcl
export ECO_FILL_CELLS = $(FILL_CELLS)
export ECO_RC_SLOW = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export ECO_RC_FAST = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
export ECO_VIA_OHMS = mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38
export ECO_SLEW_MARGIN = 20
export ECO_CAP_MARGIN = 20
# the routed repair also moves a load that stands over ECO_MACRO_PIN_REACH um
# from its macro output to the pin, and splits the leaves whose clock pins
# exceed ECO_LEAF_SLEW at ss (0.225 ns there is about 145 ps at typical,
# against sign-off's 150)
export ECO_MACRO_PIN_REACH = 150
export ECO_LEAF_CELL = sky130_fd_sc_hd__clkbuf_16
export ECO_LEAF_INVERTER = sky130_fd_sc_hd__clkinv_16
export ECO_LEAF_SLEW = 0.225
export ECO_PARENT_CELL = sky130_fd_sc_hd__clkbuf_8
export ECO_CLOCK_TRIM_MARGIN = 0.1
export ECO_CLOCK_TRIM_STAGE_MARGIN = 0.05
# setup that the routed repair keeps after the clock trim, in this session's view
export ECO_SETUP_MARGIN = 0.3
export ECO_HOLD_REGISTERS = u_track_port.*
export ECO_HOLD_MARGIN = 0.1
export ECO_HOLD_CELL = sky130_fd_sc_hd__dlygate4sd1_1
