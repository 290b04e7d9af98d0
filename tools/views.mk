# hand-off views of both revisions, written by laypnr from each final
# database and checked in fresh OpenROAD, OpenSTA and KLayout sessions

VIEWS_REVISIONS := base north
VIEWS_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_MODES := func shift
VIEWS_OPENROAD ?= openroad
VIEWS_STA ?= sta
VIEWS_PLATFORM_LEF := $(FLOW_HOME)/platforms/sky130hd/lef
VIEWS_SRAM_LIBS = $(addprefix $(PNR_ABS)/lib/,$(PNR_SRAM_LIBS))
VIEWS_SRAM_LEFS = $(addprefix $(PNR_ABS)/lef/,$(PNR_SRAM_LEFS))

# each revision's folders, sources, and the edge and layer of its tracking pins
VIEWS_base := $(BUILD)/views
VIEWS_WORK_base := $(BUILD)/views-work
VIEWS_DB_base := $(PNR)/6_final.odb
VIEWS_GDS_base := $(PNR)/final.gds
VIEWS_SDC_base := $(PNR_SDC)
VIEWS_NAME_base := quail_acq
VIEWS_TRACK_PINS_base := east met3

VIEWS_north := $(BUILD)/views/north
VIEWS_WORK_north := $(BUILD)/views-work/north
VIEWS_DB_north := $(NORTH)/6_final.odb
VIEWS_GDS_north := $(NORTH)/final.gds
VIEWS_SDC_north := $(NORTH_SDC)
VIEWS_NAME_north := quail_acq_north
VIEWS_TRACK_PINS_north := north met2

# extraction rules of each corner, from the kit's calibre-derived tables
VIEWS_RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(VIEWS_RC_$(1)).calibre
VIEWS_RC_ss_100C_1v60 := max
VIEWS_RC_tt_025C_1v80 := nom
VIEWS_RC_ff_n40C_1v95 := min
VIEWS_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib $(VIEWS_SRAM_LIBS)
VIEWS_VIA_OHMS := $(shell sed -n 's/^export ECO_VIA_OHMS = //p' flow/config.mk)

views_files = $(addprefix $(VIEWS_$(1))/,quail_acq.gds quail_acq.lef quail_acq.v quail_acq.pg.v \
	$(foreach corner,$(VIEWS_CORNERS),quail_acq_$(corner).lib quail_acq_$(corner).spef) \
	$(foreach mode,$(VIEWS_MODES),quail_acq_$(mode).sdc))
$(foreach revision,$(VIEWS_REVISIONS),$(eval VIEWS_FILES_$(revision) := $(call views_files,$(revision))))

# script, log
VIEWS_RUN = $(PNR_LAYPNR) -no_init -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# The timing models are written from a copy of the SDC without its driving
# cell, which write_timing_model would count into every arc. The copy fails
# when there is nothing to strip, so that a renamed command is not missed.
VIEWS_STRIP = grep -q '^[[:space:]]*set_driving_cell' $(1) && \
	sed '/^[[:space:]]*set_driving_cell/d' $(1) > $(2) && ! grep -q set_driving_cell $(2)

# checks, each in a fresh session
VIEWS_CHECK_GDS = CHECK_GDS=$(1) $(PYTHON_EXE) checks/views_gds.py
VIEWS_CHECK_LEF = CHECK_TECH_LEF=$(VIEWS_PLATFORM_LEF)/sky130_fd_sc_hd.tlef \
	CHECK_CELL_LEFS="$(VIEWS_PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef $(VIEWS_SRAM_LEFS)" \
	CHECK_NETLIST=$(2) CHECK_LEF=$(1) CHECK_TRACK_PINS="$(3)" \
	$(VIEWS_OPENROAD) -no_init -no_splash -exit checks/views_lef.tcl
VIEWS_CHECK_LIB = CHECK_LIBS="$(1)" CHECK_TOP=$(2) $(VIEWS_STA) -no_init -exit checks/views_lib.tcl
views_corner_libs = $(foreach corner,$(VIEWS_CORNERS),$(corner) $(VIEWS_$(1))/quail_acq_$(corner).lib)

.PHONY: views views-check-fails
views: $(foreach revision,$(VIEWS_REVISIONS),$(VIEWS_$(revision))/README $(VIEWS_WORK_$(revision))/checks.log)

# Each corner's parasitics and timing model come from a session with that
# corner alone: with several loaded, the fast model takes the slow
# clock-to-output and hides hold misses at the top. The insertion delay to
# the tracking port registers is read on the same parasitics with the
# revision's own SDC.
define views_corner
$(VIEWS_$(1))/quail_acq_$(2).lib $(VIEWS_$(1))/quail_acq_$(2).spef &: $(VIEWS_DB_$(1)) \
  $(VIEWS_WORK_$(1))/quail_acq_no_driver.sdc flow/views_timing.tcl flow/config.mk | $(VIEWS_SRAM_LIBS)
	@mkdir -p $(VIEWS_$(1))
	VIEWS_LIBS="$(call VIEWS_LIBS,$(2))" VIEWS_DB=$(VIEWS_DB_$(1)) VIEWS_RC_RULES=$(call VIEWS_RC_RULES,$(2)) \
	  VIEWS_VIA_OHMS="$(VIEWS_VIA_OHMS)" VIEWS_SDC=$(VIEWS_WORK_$(1))/quail_acq_no_driver.sdc SIGNOFF_MODE=func VIEWS_CORNER=$(2) \
	  VIEWS_SPEF=$(VIEWS_$(1))/quail_acq_$(2).spef VIEWS_LIB=$(VIEWS_$(1))/quail_acq_$(2).lib \
	  $(call VIEWS_RUN,flow/views_timing.tcl,$(VIEWS_WORK_$(1))/timing_$(2).log)

$(VIEWS_WORK_$(1))/insertion_$(2).txt: $(VIEWS_$(1))/quail_acq_$(2).spef $(VIEWS_SDC_$(1)) flow/views_insertion.tcl
	VIEWS_LIBS="$(call VIEWS_LIBS,$(2))" VIEWS_DB=$(VIEWS_DB_$(1)) VIEWS_SPEF=$(VIEWS_$(1))/quail_acq_$(2).spef \
	  VIEWS_SDC=$(VIEWS_SDC_$(1)) SIGNOFF_MODE=func VIEWS_CORNER=$(2) VIEWS_INSERTION=$$@ \
	  $(call VIEWS_RUN,flow/views_insertion.tcl,$(VIEWS_WORK_$(1))/insertion_$(2).log)
endef

define views_revision
# GDS, with its pin shapes already drawn on datatype 20 by the flow
$(VIEWS_$(1))/quail_acq.gds: $(VIEWS_GDS_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

# abstract and netlists
$(VIEWS_$(1))/quail_acq.lef: $(VIEWS_DB_$(1)) flow/views_abstract.tcl
	@mkdir -p $$(@D) $(VIEWS_WORK_$(1))
	VIEWS_DB=$(VIEWS_DB_$(1)) VIEWS_LEF=$$@ $(call VIEWS_RUN,flow/views_abstract.tcl,$(VIEWS_WORK_$(1))/abstract.log)

$(VIEWS_$(1))/quail_acq.v $(VIEWS_$(1))/quail_acq.pg.v &: $(VIEWS_DB_$(1)) flow/views_netlist.tcl
	@mkdir -p $$(@D) $(VIEWS_WORK_$(1))
	VIEWS_DB=$(VIEWS_DB_$(1)) VIEWS_NETLIST=$(VIEWS_$(1))/quail_acq.v VIEWS_PG_NETLIST=$(VIEWS_$(1))/quail_acq.pg.v \
	  $(call VIEWS_RUN,flow/views_netlist.tcl,$(VIEWS_WORK_$(1))/netlist.log)

$(VIEWS_WORK_$(1))/quail_acq_no_driver.sdc: $(VIEWS_SDC_$(1))
	@mkdir -p $$(@D)
	$$(call VIEWS_STRIP,$$<,$$@) || { echo "$$<: no set_driving_cell line to strip"; rm -f $$@; exit 1; }

$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner,$(1),$(corner))))

# each mode's constraints as read on the layout, at ss
$(addprefix $(VIEWS_$(1))/quail_acq_,$(addsuffix .sdc,$(VIEWS_MODES))): $(VIEWS_$(1))/quail_acq_%.sdc: \
  $(VIEWS_SDC_$(1)) $(VIEWS_$(1))/quail_acq_ss_100C_1v60.spef flow/views_sdc.tcl
	VIEWS_LIBS="$(call VIEWS_LIBS,ss_100C_1v60)" VIEWS_DB=$(VIEWS_DB_$(1)) \
	  VIEWS_SPEF=$(VIEWS_$(1))/quail_acq_ss_100C_1v60.spef VIEWS_SDC=$(VIEWS_SDC_$(1)) SIGNOFF_MODE=$$* \
	  VIEWS_MODE_SDC=$$@ $(call VIEWS_RUN,flow/views_sdc.tcl,$(VIEWS_WORK_$(1))/sdc_$$*.log)

# clock arrival at the tracking port registers, one line a corner
$(VIEWS_$(1))/clock_insertion.txt: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK_$(1))/insertion_$(corner).txt)
	@printf '%s\n' "$(VIEWS_NAME_$(1)): smp_clk arrival (ns) at the clock pins of the u_track_port registers," \
	  "propagated clocks, extracted wires of the corner, derates off, functional mode" "" > $$@.new
	@printf '%-14s %9s %8s %8s %8s %8s\n' corner registers min max mean port >> $$@.new
	@cat $$^ >> $$@.new
	@mv $$@.new $$@
	@cat $$@

$(VIEWS_$(1))/README: $(VIEWS_FILES_$(1)) $(VIEWS_$(1))/clock_insertion.txt
	@printf '%s\n' \
	  "$(VIEWS_NAME_$(1)) hand-off views, made by make views from $(VIEWS_DB_$(1))" \
	  "with the constraints $(VIEWS_SDC_$(1)); tracking pins on $(word 2,$(VIEWS_TRACK_PINS_$(1))) at the $(word 1,$(VIEWS_TRACK_PINS_$(1))) edge" "" \
	  "quail_acq.gds                 layout, pin shapes on datatypes 16 and 20" \
	  "quail_acq.lef                 abstract: pins, met5 supply straps, obstructions on met1 to met4" \
	  "quail_acq.v                   routed netlist without supply pins, fill and tap cells" \
	  "quail_acq.pg.v                routed netlist with supply pins and every cell, for LVS" \
	  "quail_acq_ss_100C_1v60.lib    timing model at ss, 1.60 V, 100 C, max RC, functional mode" \
	  "quail_acq_tt_025C_1v80.lib    timing model at tt, 1.80 V, 25 C, nominal RC, functional mode" \
	  "quail_acq_ff_n40C_1v95.lib    timing model at ff, 1.95 V, -40 C, min RC, functional mode" \
	  "quail_acq_CORNER.spef         parasitics extracted for the model of the same corner" \
	  "quail_acq_func.sdc            functional-mode constraints as read on the layout" \
	  "quail_acq_shift.sdc           shift-mode constraints as read on the layout" \
	  "clock_insertion.txt           smp_clk insertion delay to the tracking port registers" > $$@

$(VIEWS_WORK_$(1))/checks.log: $(VIEWS_FILES_$(1)) checks/views_gds.py checks/views_lef.tcl checks/views_lib.tcl
	@status=0; \
	$(call VIEWS_CHECK_GDS,$(VIEWS_$(1))/quail_acq.gds) > $(VIEWS_WORK_$(1))/check_gds.log 2>&1 || status=1; \
	$(call VIEWS_CHECK_LEF,$(VIEWS_$(1))/quail_acq.lef,$(VIEWS_$(1))/quail_acq.v,$(VIEWS_TRACK_PINS_$(1))) \
	  > $(VIEWS_WORK_$(1))/check_lef.log 2>&1 || status=1; \
	$(call VIEWS_CHECK_LIB,$(call views_corner_libs,$(1)),$(VIEWS_WORK_$(1))/views_top.v) \
	  > $(VIEWS_WORK_$(1))/check_lib.log 2>&1 || status=1; \
	for check in gds lef lib; do \
	  grep -q '^views: .* passed' $(VIEWS_WORK_$(1))/check_$$$$check.log || status=1; \
	done; \
	echo "views: $(VIEWS_NAME_$(1))" > $$@.new; \
	grep -h -E '^(gds|abstract|views|FAIL):|^(corner|ss|tt|ff)|^input slew' \
	  $(addprefix $(VIEWS_WORK_$(1))/check_,gds.log lef.log lib.log) | tee -a $$@.new; \
	if [ $$$$status -ne 0 ]; then rm -f $$@.new; echo "views: a check of $(VIEWS_NAME_$(1)) failed"; exit 1; fi; \
	mv $$@.new $$@
endef
$(foreach revision,$(VIEWS_REVISIONS),$(eval $(call views_revision,$(revision))))

# each check on a broken input must fail, on the fault it was given
VIEWS_WORK := $(VIEWS_WORK_base)
views-check-fails: $(VIEWS_FILES_base)
	if $(call VIEWS_STRIP,$(VIEWS_WORK)/quail_acq_no_driver.sdc,$(VIEWS_WORK)/stripped_twice.sdc); then \
	  echo "the SDC copy stripped a file without set_driving_cell"; exit 1; fi
	if $(call VIEWS_CHECK_GDS,$(PNR)/6_final.gds) > $(VIEWS_WORK)/check_gds_bad.log 2>&1; then \
	  echo "the GDS check passed pins drawn on datatype 16 alone"; exit 1; fi
	grep -q '^FAIL: met2: .* not drawn on datatype 20' $(VIEWS_WORK)/check_gds_bad.log
	sed -e '/^  PIN trk_handoff_valid$$/,/^  END trk_handoff_valid$$/d' \
	  -e '/^  OBS/,/^  END$$/{/LAYER met4 ;/,+1d}' $(VIEWS_base)/quail_acq.lef > $(VIEWS_WORK)/abstract_bad.lef
	if $(call VIEWS_CHECK_LEF,$(VIEWS_WORK)/abstract_bad.lef,$(VIEWS_base)/quail_acq.v,$(VIEWS_TRACK_PINS_base)) \
	  > $(VIEWS_WORK)/check_lef_bad.log 2>&1; then \
	  echo "the abstract check passed a missing pin and obstruction"; exit 1; fi
	grep -q '^FAIL: port trk_handoff_valid has no pin' $(VIEWS_WORK)/check_lef_bad.log
	grep -q '^FAIL: obstructions on met1 met2 met3, not on met1 to met4' $(VIEWS_WORK)/check_lef_bad.log
	if $(call VIEWS_CHECK_LEF,$(VIEWS_base)/quail_acq.lef,$(VIEWS_base)/quail_acq.v,$(VIEWS_TRACK_PINS_north)) \
	  > $(VIEWS_WORK)/check_lef_edge_bad.log 2>&1; then \
	  echo "the abstract check passed the base's east tracking pins as the north revision's"; exit 1; fi
	grep -q '^FAIL: pin trk_handoff_valid lies on met3 at the east edge, not on met2 at the north edge' \
	  $(VIEWS_WORK)/check_lef_edge_bad.log
	if $(call VIEWS_CHECK_LIB,ss_100C_1v60 $(VIEWS_base)/quail_acq_ff_n40C_1v95.lib tt_025C_1v80 \
	  $(VIEWS_base)/quail_acq_tt_025C_1v80.lib ff_n40C_1v95 $(VIEWS_base)/quail_acq_ss_100C_1v60.lib,$(VIEWS_WORK)/views_top.v) \
	  > $(VIEWS_WORK)/check_lib_bad.log 2>&1; then \
	  echo "the timing model check passed the fast and slow models swapped"; exit 1; fi
	grep -q '^FAIL: trk_out clock-to-output at tt_025C_1v80 .* is not below ss_100C_1v60' $(VIEWS_WORK)/check_lib_bad.log
	@echo "views: each check failed its broken input"
