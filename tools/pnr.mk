# place and route: the stock flow's stages, run by laypnr, each restarted
# only when the content of its inputs or of its settings changes

PNR := $(BUILD)/pnr
PNR_ABS = $(abspath $(PNR))
PNR_STAMPS := $(PNR)/stamps
PNR_NETLIST ?= $(BUILD)/synth/quail_acq.v
PNR_CONFIG := flow/config.mk
PNR_SDC ?= constraints/quail_acq.sdc
PNR_SRAM_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
PNR_SRAM_LIBS := sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
PNR_SRAM_LEF_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef
PNR_SRAM_LEFS := sky130_sram_2kbyte_1rw1r_32x512_8.lef sky130_sram_1kbyte_1rw1r_32x256_8.lef
PNR_LAYPNR := /usr/local/bin/laypnr
PYTHON_EXE ?= /opt/eda/bin/python3
PNR_SYNC_MODULES := $(shell sed -n "s/^export SCAN_SYNC_MODULES = //p" flow/config.mk)

PNR_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(PNR_CONFIG)) OPENROAD_EXE=$(PNR_LAYPNR) \
	NUM_CORES=$(THREADS) SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST)) SDC_FILE=$(abspath $(PNR_SDC)) \
	PNR_DIR=$(PNR_ABS) RESULTS_DIR=$(PNR_ABS) LOG_DIR=$(PNR_ABS)/logs \
	REPORTS_DIR=$(PNR_ABS)/reports OBJECTS_DIR=$(PNR_ABS)/objects

.PHONY: cts grt route gds routed-image pnr-timing ci-flow ci-flow-fails early check-floorplan check-floorplan-fails placed-image

floorplan: $(PNR)/2_floorplan.odb
place: $(PNR)/placed.def

# run-time SRAM views without the 0.04 ns pin limit, which the SDC restates
$(PNR)/lib/%.lib: $(PNR_SRAM_VIEWS)/%.lib
	@mkdir -p $(dir $@)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# run-time SRAM LEFs with a gate area on every input pin, which the kit's
# LEFs leave out, so that antenna repair sees the nets into the macros
$(PNR)/lef/%.lef: $(PNR_SRAM_LEF_DIR)/%.lef
	@mkdir -p $(dir $@)
	! grep -q ANTENNA $<
	sed '/DIRECTION INPUT *;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@.tmp
	test $$(grep -c 'ANTENNAGATEAREA 0.06' $@.tmp) -eq $$(grep -c 'DIRECTION INPUT' $<)
	mv -f $@.tmp $@

# synchronizer instances, from the RTL's hierarchy: each instance is
# elaborated as a module of its own, named MODULE$quail_acq.PATH
$(PNR)/sync_instances.txt: $(PNR_STAMPS)/rtl.stamp
	yosys -q -p "read_liberty -lib $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  $(addprefix $(PNR_SRAM_VIEWS)/,$(PNR_SRAM_LIBS)); \
	  read_slang --keep-hierarchy --top quail_acq $(RTL_FILES); hierarchy -top quail_acq; \
	  select -write $@.raw $(foreach m,$(PNR_SYNC_MODULES),$(m)\$$*)"
	sed -n 's|^[a-z_]*\$$quail_acq\.\([^/]*\)/.*|\1|p' $@.raw | sort -u > $@
	rm -f $@.raw
	test -s $@

$(PNR_STAMPS)/rtl.stamp: $(RTL_FILES) FORCE
	$(content_stamp)

pnr_empty :=
pnr_space := $(pnr_empty) $(pnr_empty)

# each stage's own settings, as written in the flow configuration, with
# the continuation lines of a setting that spans several
define stage_settings
$(PNR_STAMPS)/$(1).settings: $(PNR_CONFIG) FORCE
	@mkdir -p $$(dir $$@)
	@awk '/^export ($(subst $(pnr_space),|,$(strip $(2)))) / { keep = 1 } keep { print } !/\\$$$$/ { keep = 0 }' \
	  $(PNR_CONFIG) > $$@.new
	@if cmp -s $$@ $$@.new; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

# stage, previous stage, hook scripts, settings, flow steps
define pnr_stage
$(eval $(call stage_settings,$(1),$(4)))
$(PNR_STAMPS)/$(1).stamp: $(2) $(3) $(PNR_STAMPS)/$(1).settings FORCE
	$$(content_stamp)
$(PNR)/$(1).odb: $(PNR_STAMPS)/$(1).stamp | $(patsubst $(PNR_STAMPS)/%.stamp,$(PNR)/%.odb,$(filter $(PNR_STAMPS)/%.stamp,$(2)))
	$$(PNR_ORFS) $(5)
endef

$(eval $(call stage_settings,1_synth,DESIGN_NAME PLATFORM SDC_TEST_CONTROLS CORNERS SLOW_LIB_FILES FAST_LIB_FILES ADDITIONAL_LEFS))
$(PNR_STAMPS)/1_synth.stamp: $(PNR_NETLIST) $(PNR_SDC) $(addprefix $(PNR)/lib/,$(PNR_SRAM_LIBS)) \
  $(addprefix $(PNR)/lef/,$(PNR_SRAM_LEFS)) $(PNR_STAMPS)/1_synth.settings FORCE
	$(content_stamp)
$(PNR)/1_synth.odb: $(PNR_STAMPS)/1_synth.stamp
	@mkdir -p $(PNR)/logs
	cp $(PNR_NETLIST) $(PNR)/1_2_yosys.v
	cp $(PNR_SDC) $(PNR)/1_2_yosys.sdc
	$(PNR_ORFS) do-1_synth
$(eval $(call pnr_stage,2_1_floorplan,$(PNR_STAMPS)/1_synth.stamp,flow/scan_replace.tcl flow/scan_lib.tcl,\
	DIE_AREA CORE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER POST_FLOORPLAN_TCL,do-2_1_floorplan))
$(eval $(call pnr_stage,2_2_floorplan_macro,$(PNR_STAMPS)/2_1_floorplan.stamp,flow/macro_place.tcl flow/pins.tcl,\
	MACRO_HALO MACRO_PLACE_HALO MACRO_CHANNEL BANK_CENTRAL_CHANNEL BANK_SOUTH_STRIP MACRO_PLACEMENT_TCL POST_MACRO_PLACE_TCL,\
	do-2_2_floorplan_macro))
$(eval $(call pnr_stage,2_3_floorplan_tapcell,$(PNR_STAMPS)/2_2_floorplan_macro.stamp,flow/regions.tcl flow/tapcell.tcl flow/blockages.tcl,\
	MACRO_HALO TRACK_PORT_REGION PRE_TAPCELL_TCL TAPCELL_TCL POST_TAPCELL_TCL,do-2_3_floorplan_tapcell))
$(eval $(call pnr_stage,2_floorplan,$(PNR_STAMPS)/2_3_floorplan_tapcell.stamp,flow/pdn.tcl,\
	PDN_TCL,do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc))
$(eval $(call pnr_stage,3_1_place_gp_skip_io,$(PNR_STAMPS)/2_floorplan.stamp $(PNR)/sync_instances.txt,\
	flow/scan_stitch.tcl flow/scan_lib.tcl,SCAN_CHAINS SCAN_SYNC_MODULES POST_GLOBAL_PLACE_SKIP_IO_TCL,\
	do-3_1_place_gp_skip_io do-3_2_place_iop))
$(eval $(call pnr_stage,3_3_place_gp,$(PNR_STAMPS)/3_1_place_gp_skip_io.stamp,,\
	PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN,do-3_3_place_gp))
$(eval $(call pnr_stage,3_place,$(PNR_STAMPS)/3_3_place_gp.stamp,flow/long_wires.tcl flow/before_legalize.tcl flow/clock_structure.tcl flow/clock_balance.tcl,\
	POST_RESIZE_TCL MACRO_HALO PRE_DETAIL_PLACE_TCL POST_DETAIL_PLACE_TCL CLOCK_STAGE_CELL CLOCK_STAGE_PIN_CAP CLOCK_STAGE_LOAD CLOCK_STAGE_FANOUT CLOCK_STAGE_WIRE_CAP CLOCK_LAST_STAGE_LOADS CLOCK_LAST_STAGE_SPAN CLOCK_SMALL_LAST_LOAD CLOCK_SMALL_LAST_CELL CLOCK_PARITY_CELL CLOCK_PORT_REGISTERS CLOCK_GROUP_SINKS CLOCK_GROUP_SPAN CLOCK_DIRECT_GATE_LOAD CLOCK_DIRECT_GATES CLOCK_GATE_SIZES CLOCK_DRIVER_CELL CLOCK_DRIVER_LOAD CLOCK_DRIVER_SIZES CLOCK_SINK_PIN_CAP CLOCK_LEAF_WIRE_CAP,\
	do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc))

# clock tree, global route, detailed route, and the final repair and report
$(eval $(call pnr_stage,4_cts,$(PNR_STAMPS)/3_place.stamp,flow/before_legalize.tcl flow/clock_nets.tcl flow/clock_balance.tcl flow/after_clock_tree.tcl flow/port_buffers.tcl,\
	PRE_CTS_TCL CTS_TREE_ARGS CLOCK_LEAF_SLEW CLOCK_LEAF_START_CELL CLOCK_BALANCE_TOLERANCE CLOCK_DELAY_CELLS CLOCK_STAGE_DELAY_CELLS CLOCK_PORT_REGISTERS CLOCK_PORT_BAND CLOCK_PORT_DELAY_CELLS CLOCK_PORT_STAGE_SIZES CLOCK_PORT_DRIVER_SIZES SKIP_CTS_REPAIR_TIMING POST_CTS_TCL CLOCKED_SDC HOLD_SLACK_MARGIN KEPT_PORT_BUFFERS,do-4_1_cts do-4_cts))
$(eval $(call pnr_stage,5_1_grt,$(PNR_STAMPS)/4_cts.stamp,flow/before_legalize.tcl flow/antennas.tcl,\
	PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL MIN_CLK_ROUTING_LAYER MAX_REPAIR_ANTENNAS_ITER_GRT,do-5_1_grt))
$(eval $(call pnr_stage,5_route,$(PNR_STAMPS)/5_1_grt.stamp,,,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))
$(eval $(call pnr_stage,6_final,$(PNR_STAMPS)/5_route.stamp,flow/routed_eco.tcl flow/clock_balance.tcl flow/before_legalize.tcl flow/port_buffers.tcl,\
	POST_DENSITY_FILL_TCL ECO_FILL_CELLS ECO_RC_SLOW ECO_RC_FAST ECO_VIA_OHMS ECO_SLEW_MARGIN ECO_CAP_MARGIN \
	ECO_MACRO_PIN_REACH ECO_LEAF_CELL ECO_LEAF_INVERTER ECO_LEAF_SLEW ECO_PARENT_CELL ECO_CLOCK_TRIM_MARGIN ECO_CLOCK_TRIM_STAGE_MARGIN ECO_SETUP_MARGIN ECO_HOLD_REGISTERS ECO_HOLD_MARGIN ECO_HOLD_CELL KEPT_PORT_BUFFERS MACRO_HALO CLOCK_BALANCE_TOLERANCE CLOCK_DELAY_CELLS CLOCK_STAGE_DELAY_CELLS CLOCK_PORT_REGISTERS CLOCK_PORT_BAND CLOCK_PORT_DELAY_CELLS CLOCK_PORT_STAGE_SIZES CLOCK_PORT_DRIVER_SIZES CLOCK_LEAF_SLEW,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report))

cts: $(PNR)/4_cts.odb
grt: $(PNR)/5_1_grt.odb
route: $(PNR)/5_route.odb

# what sign-off reads: the routed DEF, written before extraction, and the
# merged GDS with each pin shape copied from datatype 16 to 20
$(PNR)/final.def: $(PNR)/6_final.odb
	cp $(PNR)/6_final.def $@
$(PNR)/final.gds: $(PNR)/6_final.odb
	$(PNR_ORFS) do-gds
	GDS_IN=$(PNR)/6_final.gds GDS_OUT=$@ $(PYTHON_EXE) flow/pin_datatype.py
gds: $(PNR)/final.gds $(PNR)/final.def

# the placed design as DEF and netlist, for sign-off's early checks, the
# equivalence check and the pictures
$(PNR)/placed.def $(PNR)/placed.v &: $(PNR)/3_place.odb
	printf 'read_db %s\nwrite_def %s\nwrite_verilog %s\n' $< $(PNR)/placed.def $(PNR)/placed.v > $(PNR)/write_def.tcl
	$(PNR_LAYPNR) -no_init -exit $(PNR)/write_def.tcl > $(PNR)/logs/write_def.log 2>&1 || \
	  { tail -20 $(PNR)/logs/write_def.log; exit 1; }

# the globally placed netlist, scan stitched, which continuous integration proves equal to the
# RTL: the clock structure that detailed placement adds takes the equivalence check past its
# budget, and the sign-off command's own check proves the final netlist
$(PNR)/global_placed.v: $(PNR)/3_3_place_gp.odb
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(PNR)/write_global_placed.tcl
	$(PNR_LAYPNR) -no_init -exit $(PNR)/write_global_placed.tcl > $(PNR)/logs/write_global_placed.log 2>&1 || \
	  { tail -20 $(PNR)/logs/write_global_placed.log; exit 1; }

PNR_TIMING_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(addprefix $(PNR_ABS)/lib/,$(PNR_SRAM_LIBS))

# placed timing at the slow corner
pnr-timing: $(PNR)/reports/placed_timing.rpt
$(PNR)/reports/placed_timing.rpt: $(PNR)/3_place.odb flow/placed_timing.tcl
	TIMING_LIBS="$(PNR_TIMING_LIBS)" TIMING_DB=$< TIMING_SDC=$(PNR)/3_place.sdc \
	  $(PNR_LAYPNR) -no_init -exit flow/placed_timing.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep -v '^read \|generated-by' $@.log > $@
	@grep -E '^worst slack|^tns|utilization|violations' $@

# the flow through placement, held to its constraints, macro and supply rules
ci-flow: synth $(PNR)/placed.def
	CHECK_LIBS="$(PNR_TIMING_LIBS)" CHECK_DB=$(PNR)/3_place.odb CHECK_SDC=$(PNR_SDC) \
	  $(PNR_LAYPNR) -no_init -exit flow/placed_checks.tcl > $(PNR)/logs/placed_checks.log 2>&1; \
	  status=$$?; grep -E '^FAIL|^placed checks' $(PNR)/logs/placed_checks.log; \
	  if grep -E 'unconstrained endpoints|not found|does nothing|no path can|matches nothing' $(PNR)/logs/placed_checks.log; then \
	    echo "ci-flow: the constraints leave endpoints open or name what the design lacks"; exit 1; fi; \
	  exit $$status

# the same checks on a broken copy and a broken SDC must fail on each
PNR_CI_BAD_RULES := 'unconstrained endpoints' 'not found' 'overlap' 'off the manufacturing grid' \
	'supply pins are unconnected'
ci-flow-fails: $(PNR)/3_place.odb
	CHECK_GOOD_DB=$< CHECK_BAD_DB=$(PNR)/placed_bad.odb \
	  $(PNR_LAYPNR) -no_init -exit tests/cases/placed_checks_bad.tcl > $(PNR)/logs/placed_bad.log 2>&1
	if CHECK_LIBS="$(PNR_TIMING_LIBS)" CHECK_DB=$(PNR)/placed_bad.odb CHECK_SDC=tests/cases/placed_checks_bad.sdc \
	  $(PNR_LAYPNR) -no_init -exit flow/placed_checks.tcl > $(PNR)/logs/placed_checks_bad.log 2>&1; then \
	  echo "the placed checks passed a broken design"; exit 1; fi
	@for rule in $(PNR_CI_BAD_RULES); do \
	  grep -q "$$rule" $(PNR)/logs/placed_checks_bad.log || { echo "the placed checks missed: $$rule"; exit 1; }; \
	done
	@echo "the placed checks failed the broken design on each rule"

# sign-off's constraint and tap checks on the placed design
early: $(PNR)/placed.def
	signoff run signoff/quail_acq.toml --early $(PNR)/placed.def --out $(BUILD)/signoff/early -j $(THREADS)

# the placed design and the flow settings against the floorplan and scan rules
PNR_CHECK = CHECK_CONFIG=$(1) CHECK_DB=$(2) CHECK_SYNC_INSTANCES=$(PNR)/sync_instances.txt \
	$(PNR_LAYPNR) -no_init -exit checks/floorplan_check.tcl

check-floorplan: $(PNR)/3_place.odb $(PNR)/sync_instances.txt
	$(call PNR_CHECK,$(PNR_CONFIG),$<) > $(PNR)/logs/floorplan_check.log 2>&1; \
	  status=$$?; grep -v '^read \|generated-by' $(PNR)/logs/floorplan_check.log; exit $$status

# the same check on a copy broken in each rule must fail on each
PNR_BAD_RULES := 'bank B5 is R0' 'lies over' 'trk_sample\[0\] is not on the east edge' \
	'mixes clock domains' 'ends on the synchronizer first stage' 'signal layers are met1 to met5' 'utilization'
check-floorplan-fails: $(PNR)/3_place.odb $(PNR)/sync_instances.txt
	CHECK_GOOD_DB=$< CHECK_BAD_DB=$(PNR)/floorplan_bad.odb \
	  $(PNR_LAYPNR) -no_init -exit tests/cases/floorplan_bad.tcl > $(PNR)/logs/floorplan_bad.log 2>&1
	if $(call PNR_CHECK,tests/cases/floorplan_bad_config.mk,$(PNR)/floorplan_bad.odb) \
	  > $(PNR)/logs/floorplan_check_bad.log 2>&1; then \
	  echo "check-floorplan passed a design that breaks its rules"; exit 1; fi
	@for rule in $(PNR_BAD_RULES); do \
	  grep -q "^FAIL: .*$$rule" $(PNR)/logs/floorplan_check_bad.log || { echo "check-floorplan missed: $$rule"; exit 1; }; \
	done
	@echo "check-floorplan failed the broken design on each rule"

# picture of the placed design
placed-image: $(PNR)/placed.png
$(PNR)/placed.png: $(PNR)/placed.def flow/placed_image.py
	IMAGE_LEFS="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef" \
	  IMAGE_DEF=$(PNR)/placed.def IMAGE_FILE=$(abspath $@) $(PYTHON_EXE) flow/placed_image.py > $(PNR)/logs/placed_image.log 2>&1

# insertion delay and skew of the routed tree at ss with the maximum RC
# rules that sign-off takes at that corner, against the targets
# of 3.3 ns and 0.45 ns, which keep margin on the specification's 3.5 ns
# and 0.6 ns for the ECO on a frozen tree, and the drawn stages against
# their load, their fanout of drawn stages and the loads of a last stage
CLOCK_MAX_LATENCY ?= 3.3
CLOCK_MAX_SKEW ?= 0.45
CLOCK_MAX_STAGE_LOAD ?= 0.3
CLOCK_MAX_STAGE_FANOUT ?= 4
CLOCK_MAX_LAST_STAGE_LOADS ?= 12
# the tracking port registers within 0.1 ns of the mean arrival, gates that drive their
# registers directly within 0.04 pF, and the ring's gate in at least 520 copies
CLOCK_MAX_PORT_OFFSET ?= 0.1
CLOCK_MAX_DIRECT_GATE_LOAD ?= 0.04
CLOCK_MIN_RING_COPIES ?= 520
CLOCK_LIMITS := $(CLOCK_MAX_LATENCY) $(CLOCK_MAX_SKEW) $(CLOCK_MAX_STAGE_LOAD) $(CLOCK_MAX_STAGE_FANOUT) $(CLOCK_MAX_LAST_STAGE_LOADS) \
	$(CLOCK_MAX_PORT_OFFSET) $(CLOCK_MAX_DIRECT_GATE_LOAD) $(CLOCK_MIN_RING_COPIES)
PNR_CLOCK_CHECK = CHECK_LIBS="$(PNR_TIMING_LIBS)" CHECK_DB=$(1) CHECK_SDC=$(PNR_SDC) \
	CHECK_RC_RULES=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
	CHECK_MAX_LATENCY=$(word 1,$(2)) CHECK_MAX_SKEW=$(word 2,$(2)) CHECK_STAGE_LOAD=$(word 3,$(2)) \
	CHECK_STAGE_FANOUT=$(word 4,$(2)) CHECK_LAST_STAGE_LOADS=$(word 5,$(2)) \
	CHECK_PORT_OFFSET=$(word 6,$(2)) CHECK_DIRECT_GATE_LOAD=$(word 7,$(2)) CHECK_RING_COPIES=$(word 8,$(2)) \
	CHECK_RING_GATES='*u_ring_gate*' $(PNR_LAYPNR) -no_init -exit checks/clock_check.tcl

# the same figures for the built tree before routing, on estimated wires
.PHONY: clock-levels
clock-levels: $(PNR)/4_cts.odb
	CHECK_PLACED=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl \
	  $(call PNR_CLOCK_CHECK,$<,$(CLOCK_LIMITS)) > $(PNR)/logs/clock_levels.log 2>&1; \
	  status=$$?; grep -v '^read \|generated-by\|^\[INFO' $(PNR)/logs/clock_levels.log; exit $$status

.PHONY: check-clock check-clock-fails
check-clock: $(PNR)/6_final.odb
	$(call PNR_CLOCK_CHECK,$<,$(CLOCK_LIMITS)) > $(PNR)/logs/clock_check.log 2>&1; \
	  status=$$?; grep -v '^read \|generated-by\|^\[INFO' $(PNR)/logs/clock_check.log; exit $$status

# the same check must fail with limits below what the tree reaches, on each
# rule, and with the limits on a copy of the layout with one parity stage
# taken out, whose wires are estimated, since extraction stops on the open
# net that the copy leaves
check-clock-fails: $(PNR)/6_final.odb
	if $(call PNR_CLOCK_CHECK,$<,1.0 0.01 0.1 1 2 0.001 0.01 100000) > $(PNR)/logs/clock_check_tight.log 2>&1; then \
	  echo "check-clock passed a tree over its limits"; exit 1; fi
	@for rule in 'smp_clk insertion delay' 'smp_clk skew' 'clock_.* pF, over 0.100' \
	  'clock_.* drawn stages, over 1' 'clock_last_stage_.* loads, over 2' \
	  'tracking port registers lie .* over 0.001 ns' '.* directly with .* over 0.010 pF' \
	  '[0-9]* ring gate copies, under 100000'; do \
	  grep -q "^FAIL: $$rule" $(PNR)/logs/clock_check_tight.log || { echo "check-clock missed: $$rule"; exit 1; }; \
	done
	CHECK_DB=$< CHECK_BAD_DB=$(PNR)/clock_parity_bad.odb $(PNR_LAYPNR) -no_init -exit checks/clock_parity_bad.tcl \
	  > $(PNR)/logs/clock_parity_bad.log 2>&1
	if CHECK_PLACED=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl \
	  $(call PNR_CLOCK_CHECK,$(PNR)/clock_parity_bad.odb,$(CLOCK_LIMITS)) > $(PNR)/logs/clock_check_parity.log 2>&1; then \
	  echo "check-clock passed a tree with an odd count of inverters"; exit 1; fi
	@grep -q "^FAIL: [0-9]* smp_clk sinks are behind an odd number of inverters" $(PNR)/logs/clock_check_parity.log
	@echo "check-clock failed the tightened limits on each rule, and the tree with a parity stage taken out"

# the instances that the lane array's shadow gates clock, for the power estimate at the
# specification's block length
$(PNR)/shadow_clocked.txt: $(PNR)/6_final.odb checks/shadow_clocked.tcl
	CHECK_DB=$< CHECK_OUT=$@ $(PNR_LAYPNR) -no_init -exit checks/shadow_clocked.tcl > $(PNR)/logs/shadow_clocked.log 2>&1 || \
	  { tail -5 $(PNR)/logs/shadow_clocked.log; exit 1; }
	grep '^shadow-clocked' $(PNR)/logs/shadow_clocked.log

# picture of the routed design, with the clock nets drawn over the wiring
routed-image: $(PNR)/routed.png
$(PNR)/routed.png: $(PNR)/final.def flow/routed_image.py
	IMAGE_LEFS="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	  $(addprefix $(PNR_ABS)/lef/,$(PNR_SRAM_LEFS))" \
	  IMAGE_CLOCK_NETS="clknet_ reg_clk" IMAGE_TRUNK_NETS="clock_drawn_ clock_last_ clock_parity_ smp_clk" \
	  IMAGE_DEF=$(PNR)/final.def IMAGE_FILE=$(abspath $@) $(PYTHON_EXE) flow/routed_image.py > $(PNR)/logs/routed_image.log 2>&1
