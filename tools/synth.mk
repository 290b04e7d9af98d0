SYNTH_DIR := $(BUILD)/synth
SYNTH_TOP := quail_acq
SYNTH_SDC := constraints/quail_acq.sdc
LANES ?=

SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
SRAM_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
SRAM_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS := $(foreach macro,$(SRAM_MACROS),$(BUILD)/lib/$(macro)_TT_1p8V_25C.lib)

.PHONY: sram-views synth-counts

# run-time SRAM views without the 0.04 ns slew limit of the address and mask pins, which no cell
# meets at ss. The SDC holds those pins to its own limit instead.
sram-views: $(SRAM_LIBS)
$(BUILD)/lib/%.lib: $(SRAM_VIEWS)/%.lib
	@mkdir -p $(dir $@)
	grep -q 'max_transition *: *0\.04 *;' $<
	sed '/max_transition *: *0\.04 *;/d' $< > $@.tmp
	! grep -q 'max_transition *: *0\.04' $@.tmp
	mv -f $@.tmp $@

$(SYNTH_DIR)/settings: FORCE
	@mkdir -p $(dir $@)
	@echo "LANES=$(LANES)" | cmp -s - $@ || echo "LANES=$(LANES)" > $@

$(SYNTH_DIR)/inputs.stamp: design.json $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl $(SRAM_LIBS) $(SYNTH_DIR)/settings FORCE
	$(content_stamp)

synth: $(SYNTH_DIR)/$(SYNTH_TOP).v
$(SYNTH_DIR)/$(SYNTH_TOP).v: $(SYNTH_DIR)/inputs.stamp
	@test -n "$(RTL_FILES)" || { echo "synth: design.json lists no RTL files"; exit 1; }
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports $(SYNTH_DIR)/run.json
	SYNTH_TOP=$(SYNTH_TOP) SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) \
	SYNTH_SLOW_LIB=$(SLOW_LIB) SYNTH_SRAM_LIBS="$(SRAM_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_LANES=$(LANES) \
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	cp $(SYNTH_SDC) $(SYNTH_DIR)/$(SYNTH_TOP).sdc
	@grep -E 'FLOW-04[012]|PROOF-001' $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/reports/unit_cells.txt

synth-counts: $(SYNTH_DIR)/$(SYNTH_TOP).v
	@cat $(SYNTH_DIR)/reports/unit_cells.txt

# slow-corner timing of the netlist with ideal clocks and no wires, before any layout
CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(macro).lef)
.PHONY: synth-timing
synth-timing: $(SYNTH_DIR)/$(SYNTH_TOP).v
	TIMING_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" TIMING_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" TIMING_NETLIST=$(SYNTH_DIR)/$(SYNTH_TOP).v TIMING_TOP=$(SYNTH_TOP) \
	TIMING_SDC=$(SYNTH_SDC) TIMING_REPORTS=$(SYNTH_DIR)/reports \
	laypnr -no_init -exit tools/synth_timing.tcl > $(SYNTH_DIR)/timing.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/timing.log; exit 1; }
	@cat $(SYNTH_DIR)/reports/timing_summary.txt
