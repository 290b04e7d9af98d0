EQCHECK_DIR := $(BUILD)/eqcheck
NETLIST ?= $(BUILD)/synth/quail_acq.v
EQCHECK_BUDGET ?= 1800
EQCHECK_IGNORED := sky130_fd_sc_hd__tapvpwrvgnd_1 \
	$(foreach size,1 2 4 8,sky130_fd_sc_hd__fill_$(size)) \
	$(foreach size,3 4 6 8 12,sky130_fd_sc_hd__decap_$(size))

.PHONY: equivalence reference

# synth.mk is read after this file, so its variables serve in recipes alone
$(EQCHECK_DIR)/reference.stamp: design.json $(RTL_FILES) $(BUILD)/synth/settings FORCE | sram-views
	$(content_stamp)

# the RTL as word-level cells, without the scan outputs that it ties low
reference: $(EQCHECK_DIR)/reference.v
$(EQCHECK_DIR)/reference.v: $(EQCHECK_DIR)/reference.stamp
	@test -n "$(RTL_FILES)" || { echo "reference: design.json lists no RTL files"; exit 1; }
	gatesyn ref --top $(SYNTH_TOP) --lib $(SLOW_LIB) $(foreach lib,$(SRAM_LIBS),--lib $(lib)) \
	  $(if $(LANES),-G LANES=$(LANES)) --remove-port scan_out \
	  --findings $(EQCHECK_DIR)/reference.findings -o $@ $(RTL_FILES) > $(EQCHECK_DIR)/reference.log 2>&1 \
	  || { cat $(EQCHECK_DIR)/reference.log; exit 1; }

# NETLIST=FILE proves another netlist, such as the flow's last one with scan stitched
equivalence: $(EQCHECK_DIR)/reference.v $(BUILD)/synth/quail_acq.v
	python3 tools/eqcheck.py --top $(SYNTH_TOP) --reference $(EQCHECK_DIR)/reference.v --netlist $(NETLIST) \
	  --stages $(SYNTH_DIR)/stages --work $(EQCHECK_DIR) \
	  --lib $(SLOW_LIB) $(foreach lib,$(SRAM_LIBS),--lib $(lib)) \
	  --clock smp_clk --clock reg_clk --hold scan_en=0 --hold scan_mode=0 --reset smp_rst_n=0 --reset reg_rst_n=0 --remove-port scan_out \
	  $(foreach cell,$(EQCHECK_IGNORED),--ignore-cell $(cell)) --budget $(EQCHECK_BUDGET)

# continuous integration proves the netlist of global placement, with scan stitched
FLOW_NETLIST ?= $(BUILD)/pnr/global_placed.v
.PHONY: equivalence-flow
equivalence-flow: $(FLOW_NETLIST)
	$(MAKE) --no-print-directory equivalence NETLIST=$(FLOW_NETLIST)
