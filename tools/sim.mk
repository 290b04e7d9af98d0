SIM_DIR := $(BUILD)/sim
SIM_TOP := quail_acq_tb
SIM_BENCH := tb/quail_acq_tb.sv
SIM_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
SIM_MACROS := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['macros']))" 2>/dev/null)
SIM_MODELS := $(foreach macro,$(SIM_MACROS),$(SIM_DIR)/models/$(macro).v)
SIM_PERIOD := $(shell python3 -c "import json;print(json.load(open('design.json'))['clocks'][0]['period_ns'])" 2>/dev/null)
SIM_LIBRARY := $(SIM_CELLS)/primitives.v $(SIM_CELLS)/sky130_fd_sc_hd.v $(SIM_MODELS)
POPPY_RUN ?= +test=dwell

# the same build options as the sign-off bench check
VERILATOR_BENCH := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique --top-module $(SIM_TOP) -o bench -j $(THREADS) \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

# a run passes when its last line is BENCH PASS and no line says BENCH FAIL
define bench_verdict
! grep -q 'BENCH FAIL' $(1) && \
grep -v -E '^(- |FIGURE |SIGNOFF |poppy: )|: warning: |^[[:space:]]*$$' $(1) | tail -1 | grep -qx 'BENCH PASS'
endef

.PHONY: bench bench-lanes24 bench-four-state bench-saturation-fails

# the SRAM models print every access unless VERBOSE is 0
$(SIM_DIR)/models/%.v: $(SIM_SRAM)/%.v
	@mkdir -p $(dir $@)
	sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' $< > $@.tmp
	grep -q 'parameter VERBOSE = 0' $@.tmp
	mv -f $@.tmp $@

$(SIM_DIR)/rtl/bench: design.json $(RTL_FILES) $(SIM_BENCH) $(SIM_MODELS)
	rm -rf $(dir $@)
	$(VERILATOR_BENCH) --Mdir $(dir $@) $(SIM_LIBRARY) $(RTL_FILES) $(SIM_BENCH) > $(SIM_DIR)/rtl.build.log 2>&1 \
	  || { grep -m 5 '%Error' $(SIM_DIR)/rtl.build.log; exit 1; }

# every run of design.json, side by side, with the period that sign-off appends
bench: $(SIM_DIR)/rtl/bench
	python3 -c "import json;print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" > $(SIM_DIR)/runs.txt
	rm -f $(SIM_DIR)/run.*.log
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  $< $$args +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/run.$$name.log 2>&1 & \
	done < $(SIM_DIR)/runs.txt; wait
	@failed=0; total=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); log=$(SIM_DIR)/run.$$name.log; \
	  seconds=$$(grep -oP 'cpu \K[0-9.]+(?= s on)' $$log | tail -1); total=$$(echo "$$total + $${seconds:-0}" | bc); \
	  if $(call bench_verdict,$$log); then echo "pass  $$name  $${seconds} s"; \
	  else echo "FAIL  $$name  $${seconds} s"; grep -m 3 -E 'ERROR|BENCH FAIL|%Error' $$log; failed=1; fi; \
	  grep '^FIGURE' $$log || true; \
	done < $(SIM_DIR)/runs.txt; \
	echo "runs took $$total s of cpu"; exit $$failed

# the dwell run at LANES = 24 on a copy of the top whose default is changed
$(SIM_DIR)/lanes24/quail_acq.sv: rtl/quail_acq.sv
	@mkdir -p $(dir $@)
	sed -E 's/(parameter[[:space:]]+int[[:space:]]+LANES[[:space:]]*=[[:space:]]*)[0-9]+/\124/' $< > $@.tmp
	grep -Eq 'parameter[[:space:]]+int[[:space:]]+LANES[[:space:]]*=[[:space:]]*24\b' $@.tmp
	mv -f $@.tmp $@

bench-lanes24: $(SIM_MODELS) $(SIM_DIR)/lanes24/quail_acq.sv
	poppy sim --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --top $(SIM_TOP) --cache $(SIM_DIR)/lanes24/cache \
	  -v $(SIM_CELLS)/primitives.v -v $(SIM_CELLS)/sky130_fd_sc_hd.v $(SIM_MODELS) \
	  $(filter-out rtl/quail_acq.sv,$(RTL_FILES)) $(SIM_DIR)/lanes24/quail_acq.sv $(SIM_BENCH) \
	  +test=dwell +case=lanes24_dwell +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/lanes24/run.log 2>&1; \
	  status=$$?; grep -E 'ERROR|BENCH|rror' $(SIM_DIR)/lanes24/run.log | head -20; \
	  test $$status -eq 0 && $(call bench_verdict,$(SIM_DIR)/lanes24/run.log)

# one run in Poppy, four states from X: the bench fails on an unknown trk_handoff_valid or reg_ack
bench-four-state: $(SIM_MODELS)
	@mkdir -p $(SIM_DIR)/poppy
	poppy sim --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --top $(SIM_TOP) --cache $(SIM_DIR)/poppy/cache \
	  -v $(SIM_CELLS)/primitives.v -v $(SIM_CELLS)/sky130_fd_sc_hd.v $(SIM_MODELS) $(RTL_FILES) $(SIM_BENCH) \
	  $(POPPY_RUN) +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/poppy/run.log 2>&1; \
	  status=$$?; grep -E 'ERROR|BENCH|rror' $(SIM_DIR)/poppy/run.log | head -20; \
	  test $$status -eq 0 && $(call bench_verdict,$(SIM_DIR)/poppy/run.log)

# the drift run on a copy of the combine unit whose sat8 wraps must fail on the saturate case's
# handoff word and result registers, and on nothing of the drift case
$(SIM_DIR)/wrap/acq_combine.sv: rtl/acq_combine.sv
	@mkdir -p $(dir $@)
	sed -E "s/scale = 8'h(7F|80);/scale = shifted[7:0];/" $< > $@.tmp
	test $$(grep -c 'scale = shifted\[7:0\];' $@.tmp) -eq 3
	mv -f $@.tmp $@

bench-saturation-fails: $(SIM_MODELS) $(SIM_DIR)/wrap/acq_combine.sv
	poppy sim --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --top $(SIM_TOP) --cache $(SIM_DIR)/wrap/cache \
	  --threads $(THREADS) -v $(SIM_CELLS)/primitives.v -v $(SIM_CELLS)/sky130_fd_sc_hd.v $(SIM_MODELS) \
	  $(filter-out rtl/acq_combine.sv,$(RTL_FILES)) $(SIM_DIR)/wrap/acq_combine.sv $(SIM_BENCH) \
	  +test=drift +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/wrap/run.log 2>&1
	@grep -E 'ERROR|BENCH' $(SIM_DIR)/wrap/run.log | head -20
	@if $(call bench_verdict,$(SIM_DIR)/wrap/run.log); then \
	  echo "bench-saturation-fails: the drift run passed a combine unit that wraps"; exit 1; fi
	@grep -q '^ERROR .* drift: saturate: handoff 0x[0-9a-f]*, expected 0x' $(SIM_DIR)/wrap/run.log
	@grep -q '^ERROR .* drift: saturate HANDOFF_LO: ' $(SIM_DIR)/wrap/run.log
	@! grep -q '^ERROR .* drift: drift' $(SIM_DIR)/wrap/run.log
	@echo "bench-saturation-fails: the wrapping combine unit failed the saturate case on its handoff word"
