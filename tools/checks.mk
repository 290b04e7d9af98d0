# the project's own checks, run in Poppy

CHECK_DIR := $(BUILD)/checks
CHECK_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CHECK_MACROS := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['macros']))" 2>/dev/null)
CHECK_SRAM_MODELS := $(foreach macro,$(CHECK_MACROS),$(BUILD)/sim/models/$(macro).v)
CHECK_POPPY := poppy sim --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -nospecify \
	-v $(CHECK_CELLS)/primitives.v -v $(CHECK_CELLS)/sky130_fd_sc_hd.v $(CHECK_SRAM_MODELS)

.PHONY: check-scan check-scan-fails check-latency check-latency-fails

# scan flush: shift mode through every chain of a netlist with scan stitched
SCAN_NETLIST ?= $(BUILD)/pnr/placed.v
SCAN_CHAIN_FILE ?= $(BUILD)/pnr/scan_chains.txt

# netlist, chain file, work folder, log
define scan_flush
mkdir -p $(3) && python3 checks/scan_chains.py taps --chains $(2) --out $(3)/scan_taps.svh && { \
  start=$$(date +%s); \
  $(CHECK_POPPY) --top scan_flush_tb --cache $(3)/cache +incdir+$(3) $(1) checks/scan_flush_tb.sv \
    +chains=$(2) > $(4) 2>&1; status=$$?; \
  test $$status -eq 0 || grep -m 5 -i 'error' $(4); \
  grep -E '^chain |^scan flush' $(4); echo "scan flush took $$(( $$(date +%s) - start )) s"; \
  grep -q '^scan flush: .*, 0 failed$$' $(4) && test $$status -eq 0; }
endef

check-scan: $(SCAN_NETLIST) $(CHECK_SRAM_MODELS)
	@test -s $(SCAN_CHAIN_FILE) || { echo "check-scan: no chain file $(SCAN_CHAIN_FILE)"; exit 1; }
	@$(call scan_flush,$(SCAN_NETLIST),$(SCAN_CHAIN_FILE),$(CHECK_DIR)/scan,$(CHECK_DIR)/scan/run.log)

# the same flush on three broken inputs must fail each: two scan inputs of chain 3 swapped in the
# netlist, chain 3 one flop longer in the chain file, and two of its flops listed in each
# other's place
SCAN_BAD := $(CHECK_DIR)/scan_bad
check-scan-fails: $(SCAN_NETLIST) $(CHECK_SRAM_MODELS)
	@mkdir -p $(SCAN_BAD)
	python3 checks/scan_chains.py break --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAIN_FILE) \
	  --chain 3 --first 500 --second 501 --out-dir $(SCAN_BAD)
	@if $(call scan_flush,$(SCAN_BAD)/swapped.v,$(SCAN_CHAIN_FILE),$(SCAN_BAD)/swapped,$(SCAN_BAD)/swapped.log); then \
	  echo "check-scan passed a netlist with two scan inputs swapped"; exit 1; fi
	@if $(call scan_flush,$(SCAN_NETLIST),$(SCAN_BAD)/longer.txt,$(SCAN_BAD)/longer,$(SCAN_BAD)/longer.log); then \
	  echo "check-scan passed a chain file with a wrong length"; exit 1; fi
	@if $(call scan_flush,$(SCAN_NETLIST),$(SCAN_BAD)/misordered.txt,$(SCAN_BAD)/misordered,$(SCAN_BAD)/misordered.log); then \
	  echo "check-scan passed a chain file out of order"; exit 1; fi
	@length=$$(awk '$$1 == "chain" && $$2 == 3 { print $$4 }' $(SCAN_CHAIN_FILE)); \
	  grep -q "^chain  3 .*FAILED, .* walking one took $$((length - 1)) cycles" $(SCAN_BAD)/swapped.log && \
	  grep -q "^chain  3 .*FAILED, .* walking one took $$length cycles" $(SCAN_BAD)/longer.log
	@grep -q '^chain  3 .*FAILED, its flops were out of order' $(SCAN_BAD)/misordered.log
	@echo "check-scan failed each broken input on chain 3"

# sample latency: a marked sample followed from the port register to its last accumulator
# write in lane 0 and in the last lane
LATENCY_LIMIT ?= 8
LATENCY_DIR := $(CHECK_DIR)/latency
CHECK_PERIOD := $(shell python3 -c "import json;print(json.load(open('design.json'))['clocks'][0]['period_ns'])" 2>/dev/null)

# RTL files, work folder, log, limit
define latency_run
mkdir -p $(2) && { \
  start=$$(date +%s); \
  $(CHECK_POPPY) --top latency_tb --cache $(2)/cache $(1) checks/latency_tb.sv \
    +period_ns=$(CHECK_PERIOD) +limit=$(4) > $(3) 2>&1; status=$$?; \
  test $$status -eq 0 || grep -m 5 -E 'rror|FATAL' $(3); \
  grep -E '^edge |^lane |^sample latency' $(3); echo "sample latency took $$(( $$(date +%s) - start )) s"; \
  grep -q '^sample latency: .*, 0 failed$$' $(3) && test $$status -eq 0; }
endef

check-latency: $(RTL_FILES) $(CHECK_SRAM_MODELS)
	@$(call latency_run,$(RTL_FILES),$(LATENCY_DIR),$(LATENCY_DIR)/run.log,$(LATENCY_LIMIT))

# a copy of the port with one more register on the sample and its strobe must fail on edge 9
LATENCY_BAD := $(CHECK_DIR)/latency_bad
check-latency-fails: $(RTL_FILES) $(CHECK_SRAM_MODELS)
	@mkdir -p $(LATENCY_BAD)
	sed -e 's/^\( *\)sample_data <= trk_sample;/\1sample_late <= trk_sample;\n\1sample_valid_late <= trk_sample_valid;\n\1sample_data <= sample_late;/' \
	  -e 's/sample_valid <= trk_sample_valid;/sample_valid <= sample_valid_late;/' \
	  -e 's/^\( *\)logic *sample_valid;/&\n\1logic [15:0] sample_late;\n\1logic       sample_valid_late;/' \
	  rtl/acq_track_port.sv > $(LATENCY_BAD)/acq_track_port.sv
	@test $$(grep -c 'sample_late\|sample_valid_late' $(LATENCY_BAD)/acq_track_port.sv) -eq 6 || \
	  { echo "check-latency-fails: the port no longer has the lines that the copy changes"; exit 1; }
	@if $(call latency_run,$(filter-out rtl/acq_track_port.sv,$(RTL_FILES)) $(LATENCY_BAD)/acq_track_port.sv,$(LATENCY_BAD),$(LATENCY_BAD)/run.log,$(LATENCY_LIMIT)); then \
	  echo "check-latency passed a port with one more register"; exit 1; fi
	@grep -q '^lane  0 .*last on edge 9,' $(LATENCY_BAD)/run.log
	@grep -q '^lane 31 .*last on edge 9,' $(LATENCY_BAD)/run.log
	@echo "check-latency failed the port with one more register on edge 9"

# the paths that the design review's findings R7 to R9 name, at the slow corner: placed by
# default, routed with REVIEW_DB and REVIEW_SPEF
REVIEW_DB ?= $(BUILD)/pnr/3_place.odb
REVIEW_SDC ?= $(BUILD)/pnr/3_place.sdc
REVIEW_SPEF ?=
REVIEW_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(BUILD)/pnr/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	$(BUILD)/pnr/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

.PHONY: review-paths
review-paths: $(REVIEW_DB)
	@mkdir -p $(CHECK_DIR)
	TIMING_LIBS="$(REVIEW_LIBS)" TIMING_DB=$(REVIEW_DB) TIMING_SDC=$(REVIEW_SDC) TIMING_SPEF=$(REVIEW_SPEF) \
	  /usr/local/bin/laypnr -no_init -exit flow/review_paths.tcl > $(CHECK_DIR)/review_paths.log 2>&1 \
	  || { tail -20 $(CHECK_DIR)/review_paths.log; exit 1; }
	@grep ' slack \|no path' $(CHECK_DIR)/review_paths.log
