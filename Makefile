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
  check-placed check-final check-slices-routed scan-shift-final clock-report check-faults-routed views run-name eco-trial \
  release-views eco-source eco-synth eco-layout eco-signoff eco-bench eco-check-placed eco-check-final eco-check-slices \
  eco-scan-shift eco-clock-report eco-xcheck compare-views eco-compare-views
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

# In the kit's clock gates, the falling arc of CLK to GCLK carries the
# condition ENA or SE. OpenSTA drops the unconditional arc once that condition
# is held true, so a gate with SE at 1 (shift mode) would pass no rising edge
# and its registers would go untimed. The copies drop that condition, which
# the sign-off timing does as well; the recipe fails if no gate is found.
$(LIB_DIR)/asap7sc7p5t_SEQ_%.lib: $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_%.lib
	@mkdir -p $(LIB_DIR)
	perl -0pe '$$n += s/(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";\s*/$$1/g; END { exit($$n ? 0 : 1) }' $< > $@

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

# The placement listing and the mask layers' digests show which layout was
# released; the manifest names the run, the commit, the tools and the machine.
$(VIEWS)/$(DESIGN)_placement.txt: $(BUILD)/6_eco.odb scripts/place_listing.tcl
	$(call run_stage,views_placement,env LISTING_DB=$(BUILD)/6_eco.odb LISTING_OUT=$@ $(OPENROAD) scripts/place_listing.tcl)

$(VIEWS)/$(DESIGN)_layers.txt: $(BUILD)/6_eco.gds scripts/gds_digest.py
	$(call run_stage,views_layers,$(PYTHON_EXE) scripts/gds_digest.py $(BUILD)/6_eco.gds $(DESIGN) $@)

VIEW_FILES := $(foreach m,func shift,$(foreach c,slow fast,$(VIEWS)/$(DESIGN)_$(m)_$(c).lib)) \
  $(VIEWS)/$(DESIGN)_placement.txt $(VIEWS)/$(DESIGN)_layers.txt

$(VIEWS)/manifest.txt: $(VIEW_FILES) scripts/write_manifest.sh scripts/tool_versions.sh
	bash scripts/write_manifest.sh $(VIEWS) "base: release 1.2's RTL and constraints" $(THREADS) > $@

views: $(VIEWS)/manifest.txt

# RELEASED VIEWS
# The views that show which layout was released are copied into
# views/RELEASE/base and views/RELEASE/revision_2 and committed. Both sign-off
# configurations hold every clean rebuild to them ([[rebuilt]]). The
# parasitics and the GDS stay uncommitted; the manifest names the run.
RELEASE ?= 1.3.2
RELEASED_VIEWS := $(DESIGN).v $(DESIGN).lef $(foreach m,func shift,$(foreach c,slow fast,$(DESIGN)_$(m)_$(c).lib)) \
  $(DESIGN)_func.sdc $(DESIGN)_shift.sdc $(DESIGN)_spares.txt $(DESIGN)_placement.txt $(DESIGN)_layers.txt manifest.txt

release-views: views eco-layout
	rm -rf views/$(RELEASE)
	mkdir -p views/$(RELEASE)/base views/$(RELEASE)/revision_2
	cp $(addprefix $(VIEWS)/,$(RELEASED_VIEWS)) views/$(RELEASE)/base/
	cp $(addprefix $(ECO_VIEWS)/,$(RELEASED_VIEWS)) views/$(RELEASE)/revision_2/

# REVISION 2
# Revision 2 is a metal-only change of the release layout. The patches in eco/
# are applied to a copy of the sources under build/eco/rev2, which the same
# synthesis script turns into the revision's netlist. The spare mapping and
# the route of the changed nets start from the release's final database, and
# the copy's build folder takes the changed layout, so that the release's
# scripts serve it unchanged. The copy's build reads the release's Liberty and
# placed database through links.
ECO_TREE := build/eco/rev2
ECO_BUILD := $(ECO_TREE)/build/$(DESIGN)
ECO_CONFIG := signoff/$(DESIGN)_eco.toml
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_COPIED := design.json rtl model tb tests flow scripts constraints eco
ECO_SOURCES := $(ECO_PATCHES) design.json $(RTL) $(wildcard model/*.py) tb/aq_tb.sv $(wildcard tests/cases/*.hex) \
  $(wildcard flow/*) $(wildcard scripts/*) $(wildcard constraints/*) $(wildcard eco/*)
ECO_OPENROAD := cd $(ECO_TREE) && $(OPENROAD)
ECO_WORK := build/$(DESIGN)/eco

define eco_stage
	@mkdir -p $(ECO_BUILD)/logs
	@echo "eco $(1): $(2)"
	@(cd $(ECO_TREE) && $(2)) > $(ECO_BUILD)/logs/$(1).log 2>&1 || { tail -n 30 $(ECO_BUILD)/logs/$(1).log; echo "eco $(1) failed, see $(ECO_BUILD)/logs/$(1).log"; exit 1; }
endef

$(STAMPS)/eco_source.hash: $(ECO_SOURCES)

# The copy's design file names the copy's files, for signoff, which reads
# paths and runs the bench from the project's root, so the bench also gets
# the copy's case folder.
$(ECO_TREE)/design.json: $(STAMPS)/eco_source.hash
	rm -rf $(ECO_TREE) build/eco/design.json
	mkdir -p $(ECO_BUILD)/reports
	cp -r $(ECO_COPIED) $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_TREE) < $$patch || exit 1; done
	ln -s ../../../../$(DESIGN)/lib $(ECO_BUILD)/lib
	ln -s ../../../../$(DESIGN)/3_place.odb $(ECO_BUILD)/3_place.odb
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = "$(ECO_TREE)/"; \
	  d["files"] = [p + f for f in d["files"]]; b = d["bench"]; \
	  b["files"] = [p + f for f in b["files"]]; b["data"] = [p + f for f in b["data"]]; \
	  b["plusargs"] = [a + " +cases=" + p + "tests/cases/" for a in b["plusargs"]]; \
	  d["model"] = p + d["model"]; d["flow"]["config"] = p + d["flow"]["config"]; \
	  d["flow"]["sdc"] = [p + f for f in d["flow"]["sdc"]]; \
	  json.dump(d, open("build/eco/design.json", "w"), indent=2)' $(ECO_TREE)/design.json

eco-source: $(ECO_TREE)/design.json

$(ECO_BUILD)/1_synth.v: $(ECO_TREE)/design.json | $(LIBS)
	$(call eco_stage,1_synth,$(YOSYS) -c flow/synth.tcl)

eco-synth: $(ECO_BUILD)/1_synth.v

# Spares are mapped and the changed nets routed on the release's database.
$(ECO_BUILD)/6_eco.odb: $(ECO_BUILD)/1_synth.v $(BUILD)/6_eco.odb
	$(call eco_stage,6_1_map,env ECO_START=../../$(DESIGN)/6_eco.odb ECO_NETLIST=build/$(DESIGN)/1_synth.v \
	  ECO_DIR=build/$(DESIGN)/eco $(OPENROAD) eco/map_spares.tcl)
	$(call eco_stage,6_2_route,env ECO_START=../../$(DESIGN)/6_eco.odb ECO_DIR=build/$(DESIGN)/eco openroad -python -exit -no_init -threads $(THREADS) eco/route_changed.py)
	$(call eco_stage,6_3_finish,env ECO_DIR=build/$(DESIGN)/eco $(OPENROAD) eco/finish.tcl)
	cp $(REPORTS)/scan_chains_tree.txt $(REPORTS)/scan_chains.txt $(ECO_BUILD)/reports/

$(ECO_BUILD)/6_eco.gds: $(ECO_BUILD)/6_eco.odb
	$(call eco_stage,6_gds,$(PYTHON_EXE) flow/gds.py)

$(ECO_BUILD)/reports/6_eco_place.png: $(ECO_BUILD)/6_eco.odb
	$(call eco_stage,place_picture,$(OPENROAD) scripts/place_picture.tcl)

# The views are written from the copy, so git is pointed at the project. The
# spare list marks the spares in use, and the manifest names the revision.
ECO_GIT := GIT_DIR=$(CURDIR)/.git GIT_WORK_TREE=$(CURDIR)
ECO_VIEWS := $(ECO_BUILD)/views
$(ECO_VIEWS)/$(DESIGN)_func_slow.lib: $(ECO_BUILD)/6_eco.odb $(ECO_BUILD)/6_eco.gds
	$(call eco_stage,views_func_slow,env MODE=func CORNER=slow $(OPENROAD) flow/views.tcl)
	$(call eco_stage,mark_spares,python3 scripts/mark_spares.py build/$(DESIGN)/eco/spare_map.txt build/$(DESIGN)/views/$(DESIGN)_spares.txt)

$(ECO_VIEWS)/$(DESIGN)_%.lib: $(ECO_BUILD)/6_eco.odb
	$(call eco_stage,views_$*,env MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD) flow/views.tcl)

$(ECO_VIEWS)/$(DESIGN)_placement.txt: $(ECO_BUILD)/6_eco.odb
	$(call eco_stage,views_placement,env LISTING_DB=build/$(DESIGN)/6_eco.odb LISTING_OUT=build/$(DESIGN)/views/$(DESIGN)_placement.txt $(OPENROAD) scripts/place_listing.tcl)

$(ECO_VIEWS)/$(DESIGN)_layers.txt: $(ECO_BUILD)/6_eco.gds
	$(call eco_stage,views_layers,$(PYTHON_EXE) scripts/gds_digest.py build/$(DESIGN)/6_eco.gds $(DESIGN) build/$(DESIGN)/views/$(DESIGN)_layers.txt)

ECO_VIEW_FILES := $(foreach m,func shift,$(foreach c,slow fast,$(ECO_VIEWS)/$(DESIGN)_$(m)_$(c).lib)) \
  $(ECO_VIEWS)/$(DESIGN)_placement.txt $(ECO_VIEWS)/$(DESIGN)_layers.txt

$(ECO_VIEWS)/manifest.txt: $(ECO_VIEW_FILES)
	$(ECO_GIT) bash scripts/write_manifest.sh $(ECO_VIEWS) "2, a metal-only change of the base (spares in use marked in $(DESIGN)_spares.txt)" $(THREADS) > $@

eco-layout: $(ECO_BUILD)/6_eco.gds $(ECO_VIEWS)/manifest.txt $(ECO_BUILD)/reports/6_eco_place.png

# The revision's own checks: placement and floorplan, the final database with
# its used spares, slices, scan shift, the clock report and the four-state run
# of the patched RTL
ECO_CHECKS := eco-check-placed eco-check-final eco-check-slices eco-scan-shift eco-clock-report eco-compare-views eco-xcheck

eco-check-placed:
	$(call eco_stage,check_floorplan,$(OPENROAD) scripts/check_floorplan.tcl)

eco-check-final:
	$(call eco_stage,check_final,$(OPENROAD) scripts/check_final.tcl)

eco-check-slices:
	$(call eco_stage,check_slices_routed,env CHECK_DB=build/$(DESIGN)/6_eco.odb $(OPENROAD) scripts/check_slices.tcl)

eco-scan-shift:
	$(call eco_stage,scan_shift_final,python3 scripts/scan_shift.py build/$(DESIGN)/6_eco.odb build/$(DESIGN)/reports/scan_chains_tree.txt)

eco-clock-report:
	$(call eco_stage,clock_report_func_slow,env MODE=func CORNER=slow $(OPENROAD) scripts/clock_report.tcl)
	$(call eco_stage,clock_report_func_fast,env MODE=func CORNER=fast $(OPENROAD) scripts/clock_report.tcl)
	$(call eco_stage,clock_report_shift_slow,env MODE=shift CORNER=slow $(OPENROAD) scripts/clock_report.tcl)
	$(call eco_stage,clock_report_shift_fast,env MODE=shift CORNER=fast $(OPENROAD) scripts/clock_report.tcl)

eco-compare-views: eco-layout
	$(call eco_stage,compare_views,bash scripts/compare_views.sh)

eco-xcheck: $(ECO_TREE)/design.json
	$(call eco_stage,xcheck,bash tests/xcheck/run.sh)

# The patched bench alone, as CI runs it
eco-bench: $(ECO_TREE)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco_bench -j $(THREADS)

eco-signoff: eco-layout
	@failed=""; \
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	for check in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make eco-signoff: failed:$$failed"; exit 1; fi; \
	echo "make eco-signoff: every check passed"

# SIGN-OFF
# The command's verdict and the project's own checks are all run, and the
# target fails at the end if any of them failed. The SDC sets no clock-path
# slew limit; the clock report holds every clock tree pin to 60 ps at SS and
# FF in both modes.
# The run's name goes into the views' manifest beside the commit, so a
# sign-off run must be given one (make signoff RUN=R20).
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-placed check-final check-slices-routed scan-shift-final clock-report compare-views check-faults-routed xcheck
RUN ?=
export RUN

signoff: run-name $(BUILD)/1_synth.v $(BUILD)/6_eco.odb $(BUILD)/6_eco.gds views $(REPORTS)/6_eco_place.png
	@failed=""; \
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory eco-signoff || failed="$$failed eco-signoff"; \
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

# The timing models against flat timing on the same database, every port
# group in both modes at SS and FF
compare-views: views
	$(call run_stage,compare_views,bash scripts/compare_views.sh)

# The clock report's and the comparison's fault cases need the routed
# database, so they run here and not in CI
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
CI_STEPS := ci-bench eco-bench xcheck place early check check-faults scan-shift scan-shift-fault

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
