# north revision: tracking pins moved to the north edge by a scripted change
# on the base's routed layout, each step run by laypnr

NORTH := $(BUILD)/north
NORTH_ABS = $(abspath $(NORTH))
NORTH_BASE ?= $(BUILD)/pnr
NORTH_PIN_ORDER := flow/north_pins.csv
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
	NORTH_BASE_DEF=$(NORTH_BASE)/final.def NORTH_PIN_ORDER=$(NORTH_PIN_ORDER) NORTH_PIN_CLEARANCE=20 \
	NORTH_SDC=$(NORTH_SDC) \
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

$(NORTH)/patched.def $(NORTH)/changed_nets.txt &: $(NORTH_BASE)/final.def flow/north_eco.tcl $(NORTH_PIN_ORDER)
	@mkdir -p $(NORTH)/logs
	$(call north_run,flow/north_eco.tcl,$(NORTH)/logs/1_patch.log)

$(NORTH)/routed.def: $(NORTH)/patched.def $(NORTH)/changed_nets.txt flow/north_route.tcl
	$(call north_run,flow/north_route.tcl,$(NORTH)/logs/2_route.log)
	@grep -E 'FLW-0986|Number of violations|antenna|jumpers|diodes' $(NORTH)/logs/2_route.log | tail -6

$(NORTH)/6_final.def: $(NORTH)/routed.def flow/north_splice.py
	SPLICE_PATCHED=$(NORTH)/patched.def SPLICE_ROUTED=$< SPLICE_CHANGED=$(NORTH)/changed_nets.txt \
	  SPLICE_OUT=$@.tmp python3 flow/north_splice.py | tee $(NORTH)/logs/3_splice.log
	mv -f $@.tmp $@

$(NORTH)/6_final.odb $(NORTH)/6_final.v &: $(NORTH)/6_final.def $(NORTH_SDC) flow/north_finish.tcl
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
