# hand-off views of the routed block, written by laypnr from the final
# database and checked in fresh OpenROAD, OpenSTA and KLayout sessions

VIEWS := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views-work
VIEWS_DB := $(PNR)/6_final.odb
VIEWS_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_MODES := func shift
VIEWS_OPENROAD ?= openroad
VIEWS_STA ?= sta
VIEWS_PLATFORM_LEF := $(FLOW_HOME)/platforms/sky130hd/lef
VIEWS_SRAM_LIBS = $(addprefix $(PNR_ABS)/lib/,$(PNR_SRAM_LIBS))
VIEWS_SRAM_LEFS = $(addprefix $(PNR_ABS)/lef/,$(PNR_SRAM_LEFS))

# extraction rules of each corner, from the kit's calibre-derived tables
VIEWS_RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(VIEWS_RC_$(1)).calibre
VIEWS_RC_ss_100C_1v60 := max
VIEWS_RC_tt_025C_1v80 := nom
VIEWS_RC_ff_n40C_1v95 := min
VIEWS_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib $(VIEWS_SRAM_LIBS)

VIEWS_FILES := $(addprefix $(VIEWS)/,quail_acq.gds quail_acq.lef quail_acq.v quail_acq.pg.v \
	$(foreach corner,$(VIEWS_CORNERS),quail_acq_$(corner).lib quail_acq_$(corner).spef) \
	$(foreach mode,$(VIEWS_MODES),quail_acq_$(mode).sdc))

VIEWS_RUN = $(PNR_LAYPNR) -no_init -exit $(1) > $(VIEWS_WORK)/$(2).log 2>&1 || { tail -20 $(VIEWS_WORK)/$(2).log; exit 1; }

.PHONY: views views-check-fails
views: $(VIEWS)/README $(VIEWS_WORK)/checks.log

# GDS, with its pin shapes already drawn on datatype 20 by the flow
$(VIEWS)/quail_acq.gds: $(PNR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# abstract and netlists
$(VIEWS)/quail_acq.lef: $(VIEWS_DB) flow/views_abstract.tcl
	@mkdir -p $(@D) $(VIEWS_WORK)
	VIEWS_DB=$(VIEWS_DB) VIEWS_LEF=$@ $(call VIEWS_RUN,flow/views_abstract.tcl,abstract)

$(VIEWS)/quail_acq.v $(VIEWS)/quail_acq.pg.v &: $(VIEWS_DB) flow/views_netlist.tcl
	@mkdir -p $(@D) $(VIEWS_WORK)
	VIEWS_DB=$(VIEWS_DB) VIEWS_NETLIST=$(VIEWS)/quail_acq.v VIEWS_PG_NETLIST=$(VIEWS)/quail_acq.pg.v \
	  $(call VIEWS_RUN,flow/views_netlist.tcl,netlist)

# The timing models are written from a copy of the SDC without its driving
# cell, which write_timing_model would count into every arc. The copy fails
# when there is nothing to strip, so that a renamed command is not missed.
VIEWS_STRIP = grep -q '^[[:space:]]*set_driving_cell' $(1) && \
	sed '/^[[:space:]]*set_driving_cell/d' $(1) > $(2) && ! grep -q set_driving_cell $(2)

$(VIEWS_WORK)/quail_acq_no_driver.sdc: $(PNR_SDC)
	@mkdir -p $(@D)
	$(call VIEWS_STRIP,$<,$@) || { echo "$<: no set_driving_cell line to strip"; rm -f $@; exit 1; }

# Each corner's parasitics and timing model come from a session with that
# corner alone: with several loaded, the fast model takes the slow
# clock-to-output and hides hold misses at the top.
define views_corner
$(VIEWS)/quail_acq_$(1).lib $(VIEWS)/quail_acq_$(1).spef &: $(VIEWS_DB) $(VIEWS_WORK)/quail_acq_no_driver.sdc \
  flow/views_timing.tcl | $(VIEWS_SRAM_LIBS)
	@mkdir -p $(VIEWS)
	VIEWS_LIBS="$(call VIEWS_LIBS,$(1))" VIEWS_DB=$(VIEWS_DB) VIEWS_RC_RULES=$(call VIEWS_RC_RULES,$(1)) \
	  VIEWS_SDC=$(VIEWS_WORK)/quail_acq_no_driver.sdc SIGNOFF_MODE=func VIEWS_CORNER=$(1) \
	  VIEWS_SPEF=$(VIEWS)/quail_acq_$(1).spef VIEWS_LIB=$(VIEWS)/quail_acq_$(1).lib \
	  $(call VIEWS_RUN,flow/views_timing.tcl,timing_$(1))
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner,$(corner))))

# each mode's constraints as read on the layout, at ss
$(VIEWS)/quail_acq_%.sdc: $(PNR_SDC) $(VIEWS)/quail_acq_ss_100C_1v60.spef flow/views_sdc.tcl
	VIEWS_LIBS="$(call VIEWS_LIBS,ss_100C_1v60)" VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS)/quail_acq_ss_100C_1v60.spef \
	  VIEWS_SDC=$(PNR_SDC) SIGNOFF_MODE=$* VIEWS_MODE_SDC=$@ $(call VIEWS_RUN,flow/views_sdc.tcl,sdc_$*)

$(VIEWS)/README: $(VIEWS_FILES)
	@printf '%s\n' \
	  "quail_acq hand-off views, made by make views from $(VIEWS_DB)" "" \
	  "quail_acq.gds                 layout, pin shapes on datatypes 16 and 20" \
	  "quail_acq.lef                 abstract: pins, met5 supply straps, obstructions on met1 to met4" \
	  "quail_acq.v                   routed netlist without supply pins, fill and tap cells" \
	  "quail_acq.pg.v                routed netlist with supply pins and every cell, for LVS" \
	  "quail_acq_ss_100C_1v60.lib    timing model at ss, 1.60 V, 100 C, max RC, functional mode" \
	  "quail_acq_tt_025C_1v80.lib    timing model at tt, 1.80 V, 25 C, nominal RC, functional mode" \
	  "quail_acq_ff_n40C_1v95.lib    timing model at ff, 1.95 V, -40 C, min RC, functional mode" \
	  "quail_acq_CORNER.spef         parasitics extracted for the model of the same corner" \
	  "quail_acq_func.sdc            functional-mode constraints as read on the layout" \
	  "quail_acq_shift.sdc           shift-mode constraints as read on the layout" > $@

# checks, each in a fresh session
VIEWS_CHECK_GDS = CHECK_GDS=$(1) $(PYTHON_EXE) checks/views_gds.py
VIEWS_CHECK_LEF = CHECK_TECH_LEF=$(VIEWS_PLATFORM_LEF)/sky130_fd_sc_hd.tlef \
	CHECK_CELL_LEFS="$(VIEWS_PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef $(VIEWS_SRAM_LEFS)" \
	CHECK_NETLIST=$(VIEWS)/quail_acq.v CHECK_LEF=$(1) $(VIEWS_OPENROAD) -no_init -no_splash -exit checks/views_lef.tcl
VIEWS_CHECK_LIB = CHECK_LIBS="$(1)" CHECK_TOP=$(VIEWS_WORK)/views_top.v $(VIEWS_STA) -no_init -exit checks/views_lib.tcl
VIEWS_CORNER_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(corner) $(VIEWS)/quail_acq_$(corner).lib)

$(VIEWS_WORK)/checks.log: $(VIEWS_FILES) checks/views_gds.py checks/views_lef.tcl checks/views_lib.tcl
	@status=0; \
	$(call VIEWS_CHECK_GDS,$(VIEWS)/quail_acq.gds) > $(VIEWS_WORK)/check_gds.log 2>&1 || status=1; \
	$(call VIEWS_CHECK_LEF,$(VIEWS)/quail_acq.lef) > $(VIEWS_WORK)/check_lef.log 2>&1 || status=1; \
	$(call VIEWS_CHECK_LIB,$(VIEWS_CORNER_LIBS)) > $(VIEWS_WORK)/check_lib.log 2>&1 || status=1; \
	for check in gds lef lib; do \
	  grep -q '^views: .* passed' $(VIEWS_WORK)/check_$$check.log || status=1; \
	done; \
	grep -h -E '^(gds|abstract|views|FAIL):|^(corner|ss|tt|ff)|^input slew' \
	  $(addprefix $(VIEWS_WORK)/check_,gds.log lef.log lib.log) | tee $@.new; \
	if [ $$status -ne 0 ]; then rm -f $@.new; echo "views: a check failed"; exit 1; fi; \
	mv $@.new $@

# each check on a broken input must fail, on the fault it was given
views-check-fails: $(VIEWS_FILES)
	if $(call VIEWS_STRIP,$(VIEWS_WORK)/quail_acq_no_driver.sdc,$(VIEWS_WORK)/stripped_twice.sdc); then \
	  echo "the SDC copy stripped a file without set_driving_cell"; exit 1; fi
	if $(call VIEWS_CHECK_GDS,$(PNR)/6_final.gds) > $(VIEWS_WORK)/check_gds_bad.log 2>&1; then \
	  echo "the GDS check passed pins drawn on datatype 16 alone"; exit 1; fi
	grep -q '^FAIL: met2: .* not drawn on datatype 20' $(VIEWS_WORK)/check_gds_bad.log
	sed -e '/^  PIN trk_handoff_valid$$/,/^  END trk_handoff_valid$$/d' \
	  -e '/^  OBS/,/^  END$$/{/LAYER met4 ;/,+1d}' $(VIEWS)/quail_acq.lef > $(VIEWS_WORK)/abstract_bad.lef
	if $(call VIEWS_CHECK_LEF,$(VIEWS_WORK)/abstract_bad.lef) > $(VIEWS_WORK)/check_lef_bad.log 2>&1; then \
	  echo "the abstract check passed a missing pin and obstruction"; exit 1; fi
	grep -q '^FAIL: port trk_handoff_valid has no pin' $(VIEWS_WORK)/check_lef_bad.log
	grep -q '^FAIL: obstructions on met1 met2 met3, not on met1 to met4' $(VIEWS_WORK)/check_lef_bad.log
	if $(call VIEWS_CHECK_LIB,ss_100C_1v60 $(VIEWS)/quail_acq_ff_n40C_1v95.lib tt_025C_1v80 \
	  $(VIEWS)/quail_acq_tt_025C_1v80.lib ff_n40C_1v95 $(VIEWS)/quail_acq_ss_100C_1v60.lib) \
	  > $(VIEWS_WORK)/check_lib_bad.log 2>&1; then \
	  echo "the timing model check passed the fast and slow models swapped"; exit 1; fi
	grep -q '^FAIL: trk_out clock-to-output at tt_025C_1v80 .* is not below ss_100C_1v60' $(VIEWS_WORK)/check_lib_bad.log
	@echo "views: each check failed its broken input"
