DESIGN := inquiline_aq
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export THREADS FLOW_HOME

BUILD := build/$(DESIGN)
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
STAMPS := $(BUILD)/stamps
LIB_DIR := $(BUILD)/lib
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

OPENROAD := openroad -exit -no_init -threads $(THREADS)
YOSYS := yosys
CONFIG := signoff/$(DESIGN).toml

RTL := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
FLOW_CONFIG := flow/config.tcl
# The flow reads only the functional constraints; shift mode is judged at sign-off
SDC := constraints/func.sdc

.PHONY: all synth floorplan place cts groute route final gds eco signoff early bench check check-faults xcheck scan-shift scan-shift-fault ci ci-bench clean FORCE \
  check-placed check-final check-slices-routed scan-shift-final clock-report check-faults-routed views run-name eco-trial
.DELETE_ON_ERROR:

all: gds views

# LIBERTY
# The kit ships most Liberty gzipped, so every stage reads decompressed copies
LIB_NAMES := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF, \
  AO_$(vt)_$(corner)_nldm_211120 \
  INVBUF_$(vt)_$(corner)_nldm_220122 \
  OA_$(vt)_$(corner)_nldm_211120 \
  SIMPLE_$(vt)_$(corner)_nldm_211120 \
  SEQ_$(vt)_$(corner)_nldm_220123))
LIBS := $(patsubst %,$(LIB_DIR)/asap7sc7p5t_%.lib,$(LIB_NAMES))

$(LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	@mkdir -p $(LIB_DIR)
	gunzip -c $< > $@

$(LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib
	@mkdir -p $(LIB_DIR)
	cp $< $@

# INPUT HASHES
# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so a stage reruns on a change of content and not of time.
$(STAMPS)/%.hash: FORCE
	@mkdir -p $(STAMPS)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Stage scripts that are not written yet stop the build here
flow/%.tcl flow/%.py:
	@echo "$@ does not exist yet, so its stage cannot run"
	@exit 1

define run_stage
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "$(1): $(2)"
	@$(2) > $(LOGS)/$(1).log 2>&1 || { tail -n 30 $(LOGS)/$(1).log; echo "$(1) failed, see $(LOGS)/$(1).log"; exit 1; }
endef

# SYNTHESIS
$(STAMPS)/synth.hash: design.json $(RTL) $(FLOW_CONFIG) flow/synth.tcl

$(BUILD)/1_synth.v: $(STAMPS)/synth.hash | $(LIBS)
	$(call run_stage,1_synth,$(YOSYS) -c flow/synth.tcl)

synth: $(BUILD)/1_synth.v

# FLOORPLAN
$(STAMPS)/floorplan.hash: $(BUILD)/1_synth.v $(FLOW_CONFIG) $(SDC) flow/floorplan.tcl
$(STAMPS)/pdn.hash: $(BUILD)/2_1_floorplan.odb $(FLOW_CONFIG) flow/pdn.tcl

$(BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan.hash | $(LIBS)
	$(call run_stage,2_1_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/2_2_pdn.odb: $(STAMPS)/pdn.hash | $(LIBS)
	$(call run_stage,2_2_pdn,$(OPENROAD) flow/pdn.tcl)

floorplan: $(BUILD)/2_2_pdn.odb

# PLACEMENT
$(STAMPS)/scan.hash: $(BUILD)/2_2_pdn.odb $(FLOW_CONFIG) flow/scan.tcl
$(STAMPS)/slices.hash: $(BUILD)/2_3_scan.odb $(FLOW_CONFIG) flow/slices.tcl
$(STAMPS)/place.hash: $(BUILD)/2_4_slices.odb $(FLOW_CONFIG) $(SDC) flow/place.tcl flow/spares.tcl flow/scan.tcl

$(BUILD)/2_3_scan.odb: $(STAMPS)/scan.hash | $(LIBS)
	$(call run_stage,2_3_scan,$(OPENROAD) flow/scan.tcl)

$(BUILD)/2_4_slices.odb: $(STAMPS)/slices.hash | $(LIBS)
	$(call run_stage,2_4_slices,$(OPENROAD) flow/slices.tcl)

$(BUILD)/3_place.odb: $(STAMPS)/place.hash | $(LIBS)
	$(call run_stage,3_place,$(OPENROAD) flow/place.tcl)

place: $(BUILD)/3_place.odb

# CLOCK TREE
$(STAMPS)/cts.hash: $(BUILD)/3_place.odb $(FLOW_CONFIG) $(SDC) flow/cts.tcl flow/scan.tcl

$(BUILD)/4_cts.odb: $(STAMPS)/cts.hash | $(LIBS)
	$(call run_stage,4_cts,$(OPENROAD) flow/cts.tcl)

cts: $(BUILD)/4_cts.odb

# ROUTING
$(STAMPS)/groute.hash: $(BUILD)/4_cts.odb $(FLOW_CONFIG) $(SDC) flow/groute.tcl
$(STAMPS)/droute.hash: $(BUILD)/5_1_groute.odb $(FLOW_CONFIG) flow/droute.tcl

$(BUILD)/5_1_groute.odb: $(STAMPS)/groute.hash | $(LIBS)
	$(call run_stage,5_1_groute,$(OPENROAD) flow/groute.tcl)

$(BUILD)/5_route.odb: $(STAMPS)/droute.hash | $(LIBS)
	$(call run_stage,5_2_droute,$(OPENROAD) flow/droute.tcl)

groute: $(BUILD)/5_1_groute.odb

route: $(BUILD)/5_route.odb

# FINISHING
$(STAMPS)/final.hash: $(BUILD)/5_route.odb $(FLOW_CONFIG) $(SDC) flow/final.tcl

$(BUILD)/6_final.odb: $(STAMPS)/final.hash | $(LIBS)
	$(call run_stage,6_final,$(OPENROAD) flow/final.tcl)

final: $(BUILD)/6_final.odb

# ECO
# The ECO stage repairs what still fails on the extracted routed database.
# Its database is the one that is signed off and streamed.
$(STAMPS)/eco.hash: $(BUILD)/6_final.odb $(FLOW_CONFIG) $(SDC) flow/eco.tcl

$(BUILD)/6_eco.odb: $(STAMPS)/eco.hash | $(LIBS)
	$(call run_stage,6_eco,$(OPENROAD) flow/eco.tcl)

eco: $(BUILD)/6_eco.odb

# ECO TRIAL
# The ECO stage on a copy of a routed build's 6_final, under scratch
# constraints with core_clk shorter by ECO_TRIAL_SHORTER ps (20 unless set in
# the environment), with spare cells, or passing
# (make eco-trial ROUTED=path ECO_TRIAL=fail)
ECO_TRIAL ?= fail
eco-trial:
	@if [ -z "$(ROUTED)" ]; then echo "make eco-trial: give the routed build folder, as in make eco-trial ROUTED=path"; exit 1; fi
	bash scripts/eco_trial.sh $(ROUTED) $(ECO_TRIAL)

# GDS
# KLayout streams the GDS from its Python module
PYTHON_EXE ?= python3
$(STAMPS)/gds.hash: $(BUILD)/6_eco.odb $(FLOW_CONFIG) flow/gds.py

$(BUILD)/6_eco.gds: $(STAMPS)/gds.hash
	$(call run_stage,6_gds,$(PYTHON_EXE) flow/gds.py)

gds: $(BUILD)/6_eco.gds

# PLACEMENT PICTURE
# The final database's cells coloured by unit, slice registers and SRAMs
$(REPORTS)/6_eco_place.png: $(BUILD)/6_eco.odb scripts/place_picture.tcl
	$(call run_stage,place_picture,$(OPENROAD) scripts/place_picture.tcl)

# HAND-OFF VIEWS
# Timing models are written one mode and corner a session. The views folder also gets
# the abstract, netlist, parasitics, GDS and both modes' SDC.
VIEWS := $(BUILD)/views

$(VIEWS)/$(DESIGN)_func_slow.lib: $(BUILD)/6_eco.odb $(BUILD)/6_eco.gds flow/views.tcl constraints/func.sdc constraints/shift.sdc
	$(call run_stage,views_func_slow,env MODE=func CORNER=slow $(OPENROAD) flow/views.tcl)

$(VIEWS)/$(DESIGN)_func_fast.lib: $(BUILD)/6_eco.odb flow/views.tcl constraints/func.sdc
	$(call run_stage,views_func_fast,env MODE=func CORNER=fast $(OPENROAD) flow/views.tcl)

$(VIEWS)/$(DESIGN)_shift_slow.lib: $(BUILD)/6_eco.odb flow/views.tcl constraints/shift.sdc
	$(call run_stage,views_shift_slow,env MODE=shift CORNER=slow $(OPENROAD) flow/views.tcl)

$(VIEWS)/$(DESIGN)_shift_fast.lib: $(BUILD)/6_eco.odb flow/views.tcl constraints/shift.sdc
	$(call run_stage,views_shift_fast,env MODE=shift CORNER=fast $(OPENROAD) flow/views.tcl)

views: $(VIEWS)/$(DESIGN)_func_slow.lib $(VIEWS)/$(DESIGN)_func_fast.lib $(VIEWS)/$(DESIGN)_shift_slow.lib $(VIEWS)/$(DESIGN)_shift_fast.lib

# SIGN-OFF
# The command's verdict and the project's own checks are all run, and the
# target fails at the end if any of them failed. The SDC sets no clock-path
# slew limit; the clock report holds every clock tree pin to 60 ps at SS and
# FF in both modes.
# The run's name goes into the views' manifest beside the commit, so a
# sign-off run must be given one (make signoff RUN=R20).
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-placed check-final check-slices-routed scan-shift-final clock-report check-faults-routed xcheck
RUN ?=
export RUN

signoff: run-name $(BUILD)/1_synth.v $(BUILD)/6_eco.odb $(BUILD)/6_eco.gds views $(REPORTS)/6_eco_place.png
	@failed=""; \
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every check passed"

run-name:
	@if [ -z "$(RUN)" ]; then echo "make signoff: give the run's name, as in make signoff RUN=R20"; exit 1; fi

check-placed: $(BUILD)/3_place.odb
	$(call run_stage,check_floorplan,$(OPENROAD) scripts/check_floorplan.tcl)

check-final: $(BUILD)/6_eco.odb
	$(call run_stage,check_final,$(OPENROAD) scripts/check_final.tcl)

check-slices-routed: $(BUILD)/6_eco.odb
	$(call run_stage,check_slices_routed,env CHECK_DB=$(BUILD)/6_eco.odb $(OPENROAD) scripts/check_slices.tcl)

# Clock arrivals, skew, branch offsets, tree slew and buffer counts, one
# mode and corner a session
clock-report: $(BUILD)/6_eco.odb
	$(call run_stage,clock_report_func_slow,env MODE=func CORNER=slow $(OPENROAD) scripts/clock_report.tcl)
	$(call run_stage,clock_report_func_fast,env MODE=func CORNER=fast $(OPENROAD) scripts/clock_report.tcl)
	$(call run_stage,clock_report_shift_slow,env MODE=shift CORNER=slow $(OPENROAD) scripts/clock_report.tcl)
	$(call run_stage,clock_report_shift_fast,env MODE=shift CORNER=fast $(OPENROAD) scripts/clock_report.tcl)

# The clock report's fault case needs the routed database, so it runs here and
# not in CI
check-faults-routed: $(BUILD)/3_place.odb $(BUILD)/6_eco.odb
	$(call run_stage,check_faults_routed,env CLOCK_FAULTS=1 bash scripts/test_checks.sh)

# The chains are stitched again at the clock tree stage, in the order that it
# recorded
scan-shift-final: $(BUILD)/6_eco.odb
	$(call run_stage,scan_shift_final,python3 scripts/scan_shift.py $(BUILD)/6_eco.odb $(REPORTS)/scan_chains_tree.txt)

early: $(BUILD)/3_place.odb
	signoff run $(CONFIG) --early $(BUILD)/3_place.odb --out build/signoff/early -j $(THREADS)

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(THREADS)

# Floorplan, scan and slice targets on the placed database
check: $(BUILD)/3_place.odb
	$(call run_stage,check_floorplan,$(OPENROAD) scripts/check_floorplan.tcl)
	$(call run_stage,check_slices,$(OPENROAD) scripts/check_slices.tcl)

# Each own check must fail on its bad inputs
check-faults: $(BUILD)/3_place.odb
	$(call run_stage,check_faults,bash scripts/test_checks.sh)

# Scan shift through every chain of a database, and the same with two flops of
# the recorded order swapped, which must fail
SCAN_DB ?= $(BUILD)/3_place.odb
scan-shift: $(SCAN_DB)
	$(call run_stage,scan_shift,python3 scripts/scan_shift.py $(SCAN_DB))

scan-shift-fault: $(SCAN_DB)
	@mkdir -p $(BUILD)/check_cases
	@awk 'NR == 101 {held = $$0; next} NR == 102 {print; print held; next} {print}' \
	  $(REPORTS)/scan_chains.txt > $(BUILD)/check_cases/scan_chains_swapped.txt
	@if python3 scripts/scan_shift.py $(SCAN_DB) $(BUILD)/check_cases/scan_chains_swapped.txt \
	  > $(LOGS)/scan_shift_fault.log 2>&1; then echo "scan shift passed a swapped chain"; exit 1; \
	  else echo "scan shift fails on a swapped chain, as it must"; fi

# Four-state run: no control output unknown after reset
xcheck:
	$(call run_stage,xcheck,bash tests/xcheck/run.sh)

# CONTINUOUS INTEGRATION
# The bench with mutants, then the flow through global placement with the early
# sign-off and the floorplan checks. Each step counts as one test in the last line.
CI_STEPS := ci-bench xcheck place early check check-faults scan-shift scan-shift-fault

ci-bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci -j $(THREADS)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)

FORCE:
