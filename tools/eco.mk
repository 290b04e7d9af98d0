# north revision: tracking pins moved to the north edge by a scripted change
# on the base's routed layout, each step run by laypnr

include flow/north.mk

NORTH := $(BUILD)/north
NORTH_ABS = $(abspath $(NORTH))
NORTH_BASE ?= $(BUILD)/pnr
NORTH_SDC := $(NORTH)/quail_acq_north.sdc
NORTH_LAYPNR := /usr/local/bin/laypnr
NORTH_CONFIG := flow/config.mk

# settings of the base flow that the change keeps
north_setting = $(subst $$(PDK_ROOT),$(PDK_ROOT),$(shell sed -n 's/^export $(1) = //p' $(NORTH_CONFIG)))

NORTH_LEF_DIR := $(FLOW_HOME)/platforms/sky130hd/lef
NORTH_SRAM_VIEWS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
NORTH_LEFS = $(NORTH_LEF_DIR)/sky130_fd_sc_hd.tlef $(NORTH_LEF_DIR)/sky130_fd_sc_hd_merged.lef \
	$(foreach view,$(NORTH_SRAM_VIEWS),$(NORTH_BASE)/lef/$(view).lef)
NORTH_SRAM_LIBS = $(foreach view,$(NORTH_SRAM_VIEWS),$(NORTH_BASE)/lib/$(view)_TT_1p8V_25C.lib)
NORTH_CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

NORTH_ENV = NORTH_LEFS="$(NORTH_LEFS)" NORTH_DIR=$(NORTH) NORTH_THREADS=$(THREADS) \
	NORTH_BASE_DEF=$(NORTH_BASE)/final.def NORTH_PIN_ORDER=$(NORTH_PIN_ORDER) \
	NORTH_PIN_CLEARANCE=$(NORTH_PIN_CLEARANCE) NORTH_PORT_SLEW=$(NORTH_PORT_SLEW) \
	NORTH_SDC=$(NORTH_SDC) NORTH_SET_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl \
	NORTH_SLOW_LIBS="$(NORTH_CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(NORTH_SRAM_LIBS)" \
	NORTH_FAST_LIBS="$(NORTH_CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(NORTH_SRAM_LIBS)" \
	MIN_ROUTING_LAYER=$(call north_setting,MIN_ROUTING_LAYER) \
	MAX_ROUTING_LAYER=$(call north_setting,MAX_ROUTING_LAYER) \
	MIN_CLK_ROUTING_LAYER=$(call north_setting,MIN_CLK_ROUTING_LAYER) \
	ECO_RC_SLOW=$(call north_setting,ECO_RC_SLOW) ECO_RC_FAST=$(call north_setting,ECO_RC_FAST) \
	ECO_VIA_OHMS="$(call north_setting,ECO_VIA_OHMS)"

# step, log
north_run = $(NORTH_ENV) $(NORTH_LAYPNR) -no_init -exit $(1) > $(2) 2>&1 || \
	{ grep -v '^read \|generated-by' $(2) | tail -20; exit 1; }

.PHONY: north north-sdc

north-sdc: $(NORTH_SDC)
$(NORTH_SDC): constraints/quail_acq.sdc eco/north_tracking_share.patch
	@mkdir -p $(dir $@)
	patch -p1 -s -o - -i eco/north_tracking_share.patch constraints/quail_acq.sdc > $@.tmp
	test $$(diff constraints/quail_acq.sdc $@.tmp | grep -c '^[<>]') -eq 2
	mv -f $@.tmp $@

# each step is redone when the content of its inputs changes, not their dates, as the base's stages
NORTH_STAMPS := $(NORTH)/stamps
$(NORTH_STAMPS)/patch.stamp: $(NORTH_BASE)/final.def flow/north_eco.tcl $(NORTH_PIN_ORDER) flow/north.mk \
  $(NORTH_SDC) FORCE
	$(content_stamp)
$(NORTH_STAMPS)/route.stamp: flow/north_route.tcl FORCE
	$(content_stamp)
$(NORTH_STAMPS)/splice.stamp: flow/north_splice.py FORCE
	$(content_stamp)
$(NORTH_STAMPS)/finish.stamp: flow/north_finish.tcl $(NORTH_SDC) FORCE
	$(content_stamp)

$(NORTH)/patched.def $(NORTH)/changed_nets.txt &: $(NORTH_STAMPS)/patch.stamp
	@mkdir -p $(NORTH)/logs
	$(call north_run,flow/north_eco.tcl,$(NORTH)/logs/1_patch.log)

$(NORTH)/routed.def: $(NORTH)/patched.def $(NORTH)/changed_nets.txt $(NORTH_STAMPS)/route.stamp
	$(call north_run,flow/north_route.tcl,$(NORTH)/logs/2_route.log)
	@grep -E 'FLW-0986|Number of violations|antenna|jumpers|diodes' $(NORTH)/logs/2_route.log | tail -6

$(NORTH)/6_final.def: $(NORTH)/routed.def $(NORTH_STAMPS)/splice.stamp
	SPLICE_PATCHED=$(NORTH)/patched.def SPLICE_ROUTED=$< SPLICE_CHANGED=$(NORTH)/changed_nets.txt \
	  SPLICE_OUT=$@.tmp python3 flow/north_splice.py | tee $(NORTH)/logs/3_splice.log
	mv -f $@.tmp $@

$(NORTH)/6_final.odb $(NORTH)/6_final.v &: $(NORTH)/6_final.def $(NORTH_STAMPS)/finish.stamp
	$(call north_run,flow/north_finish.tcl,$(NORTH)/logs/4_finish.log)
	@grep 'FLW-0991' $(NORTH)/logs/4_finish.log

$(NORTH)/final.def: $(NORTH)/6_final.def
	cp $< $@

# the GDS as the base's: the stock flow's merge with the SRAM layouts, then
# pin shapes copied to datatype 20
$(NORTH)/final.gds: $(NORTH)/6_final.odb
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(NORTH_CONFIG)) \
	  OPENROAD_EXE=$(NORTH_LAYPNR) NUM_CORES=$(THREADS) PNR_DIR=$(abspath $(NORTH_BASE)) \
	  RESULTS_DIR=$(NORTH_ABS) LOG_DIR=$(NORTH_ABS)/logs REPORTS_DIR=$(NORTH_ABS)/reports \
	  OBJECTS_DIR=$(NORTH_ABS)/objects do-gds
	GDS_IN=$(NORTH)/6_final.gds GDS_OUT=$@ $(PYTHON_EXE) flow/pin_datatype.py

north: $(NORTH)/final.gds $(NORTH)/final.def $(NORTH)/6_final.v

# the revision's own checks

.PHONY: check-north-pins check-north-pins-fails check-north-clock check-north-clock-fails \
	check-north-scan check-north-latency check-north-latency-fails

NORTH_CHECK_DIR := $(BUILD)/checks/north
NORTH_PIN_CHECK = CHECK_LEFS="$(NORTH_LEFS)" CHECK_DEF=$(1) CHECK_PIN_ORDER=$(2) \
	$(NORTH_LAYPNR) -no_init -exit checks/north_pins_check.tcl

# north pin order against the committed file
check-north-pins: $(NORTH)/final.def $(NORTH_PIN_ORDER)
	@mkdir -p $(NORTH_CHECK_DIR)
	@$(call NORTH_PIN_CHECK,$<,$(NORTH_PIN_ORDER)) > $(NORTH_CHECK_DIR)/pins.log 2>&1; \
	  status=$$?; grep -E '^FAIL|^north pin check' $(NORTH_CHECK_DIR)/pins.log; exit $$status

# an order file with the third and fourth pins swapped must fail on both
check-north-pins-fails: $(NORTH)/final.def $(NORTH_PIN_ORDER)
	@mkdir -p $(NORTH_CHECK_DIR)
	awk -F, 'NR == 4 { third = $$0; next } NR == 5 { print; print third; next } { print }' $(NORTH_PIN_ORDER) | \
	  awk -F, 'BEGIN { OFS = "," } NR > 1 { $$5 = NR - 1 } { print }' > $(NORTH_CHECK_DIR)/swapped.csv
	@if $(call NORTH_PIN_CHECK,$<,$(NORTH_CHECK_DIR)/swapped.csv) > $(NORTH_CHECK_DIR)/pins_swapped.log 2>&1; then \
	  echo "check-north-pins passed an order with two pins swapped"; exit 1; fi
	@third=$$(sed -n 4p $(NORTH_PIN_ORDER) | cut -d, -f1); fourth=$$(sed -n 5p $(NORTH_PIN_ORDER) | cut -d, -f1); \
	  grep -qF "FAIL: pin 3 from the north-east corner is $$third, the order says $$fourth" $(NORTH_CHECK_DIR)/pins_swapped.log && \
	  grep -qF "FAIL: pin 4 from the north-east corner is $$fourth, the order says $$third" $(NORTH_CHECK_DIR)/pins_swapped.log && \
	  echo "check-north-pins failed the order with $$third and $$fourth swapped"

# clock sinks of the base and the revision at ss, derates off, on extracted wires
NORTH_CLOCK_TOLERANCE_PS ?= 10
NORTH_CLOCK_SINKS = CHECK_LIBS="$(NORTH_CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(NORTH_SRAM_LIBS)" \
	CHECK_LEFS="$(NORTH_LEFS)" CHECK_DEF=$(1) CHECK_SDC=$(2) CHECK_OUT=$(3) \
	CHECK_RC_RULES=$(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules \
	$(NORTH_LAYPNR) -no_init -exit checks/clock_sinks.tcl > $(3:.tsv=.log) 2>&1 || \
	{ grep -v '^read \|generated-by' $(3:.tsv=.log) | tail -20; exit 1; }

$(NORTH_CHECK_DIR)/clock_base.tsv: $(NORTH_BASE)/final.def constraints/quail_acq.sdc checks/clock_sinks.tcl
	@mkdir -p $(dir $@)
	$(call NORTH_CLOCK_SINKS,$<,constraints/quail_acq.sdc,$@)

$(NORTH_CHECK_DIR)/clock_north.tsv: $(NORTH)/final.def $(NORTH_SDC) checks/clock_sinks.tcl
	@mkdir -p $(dir $@)
	$(call NORTH_CLOCK_SINKS,$<,$(NORTH_SDC),$@)

check-north-clock: $(NORTH_CHECK_DIR)/clock_base.tsv $(NORTH_CHECK_DIR)/clock_north.tsv checks/clock_compare.py
	python3 checks/clock_compare.py --base $< --revision $(NORTH_CHECK_DIR)/clock_north.tsv \
	  --tolerance-ps $(NORTH_CLOCK_TOLERANCE_PS)

# a base whose first sink arrives 11 ps later and whose second has an 11 ps slower clock pin must
# fail on both
check-north-clock-fails: $(NORTH_CHECK_DIR)/clock_base.tsv $(NORTH_CHECK_DIR)/clock_north.tsv checks/clock_compare.py
	awk -F'\t' 'BEGIN { OFS = "\t" } NR == 2 { $$3 = sprintf("%.4f", $$3 + 0.011) } \
	  NR == 3 { $$4 = sprintf("%.4f", $$4 + 0.011) } { print }' $< > $(NORTH_CHECK_DIR)/clock_perturbed.tsv
	@if python3 checks/clock_compare.py --base $(NORTH_CHECK_DIR)/clock_perturbed.tsv \
	  --revision $(NORTH_CHECK_DIR)/clock_north.tsv --tolerance-ps $(NORTH_CLOCK_TOLERANCE_PS) \
	  > $(NORTH_CHECK_DIR)/clock_perturbed.log; then \
	  echo "check-north-clock passed a base with two sinks moved by 11 ps"; exit 1; fi
	@first=$$(sed -n 2p $< | cut -f1); second=$$(sed -n 3p $< | cut -f1); \
	  grep -qF "FAIL: $$first arrival" $(NORTH_CHECK_DIR)/clock_perturbed.log && \
	  grep -qF "FAIL: $$second slew" $(NORTH_CHECK_DIR)/clock_perturbed.log && \
	  echo "check-north-clock failed the perturbed base on $$first and $$second"

# scan flush of every chain on the revision's netlist
check-north-scan: $(NORTH)/6_final.v
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$< SCAN_CHAIN_FILE=$(NORTH_BASE)/scan_chains.txt \
	  CHECK_DIR=$(NORTH_CHECK_DIR)

# sample latency on the revision's netlist, whose watched registers are found by their flops;
# the netlist has 32 lanes, so its last lane group is group 3
check-north-latency: $(NORTH)/6_final.v $(CHECK_SRAM_MODELS) checks/latency_probes.py
	@mkdir -p $(NORTH_CHECK_DIR)/latency
	python3 checks/latency_probes.py --netlist $< --last-group 3 --out $(NORTH_CHECK_DIR)/latency/latency_probes.svh
	@$(call latency_run,-DLATENCY_NETLIST +incdir+$(NORTH_CHECK_DIR)/latency $<,$(NORTH_CHECK_DIR)/latency,$(NORTH_CHECK_DIR)/latency/run.log,$(LATENCY_LIMIT))

# the same run held to seven edges must fail on both lanes
check-north-latency-fails: $(NORTH)/6_final.v $(CHECK_SRAM_MODELS) checks/latency_probes.py
	@mkdir -p $(NORTH_CHECK_DIR)/latency_tight
	python3 checks/latency_probes.py --netlist $< --last-group 3 --out $(NORTH_CHECK_DIR)/latency_tight/latency_probes.svh
	@if $(call latency_run,-DLATENCY_NETLIST +incdir+$(NORTH_CHECK_DIR)/latency_tight $<,$(NORTH_CHECK_DIR)/latency_tight,$(NORTH_CHECK_DIR)/latency_tight/run.log,7); then \
	  echo "check-north-latency passed a limit of seven edges"; exit 1; fi
	@grep -q '^sample latency: lane 0 FAILED' $(NORTH_CHECK_DIR)/latency_tight/run.log
	@grep -q '^sample latency: lane 31 FAILED' $(NORTH_CHECK_DIR)/latency_tight/run.log
	@echo "check-north-latency failed both lanes against a limit of seven edges"
