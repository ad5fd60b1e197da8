# Build of tpe from RTL to GDS and hand-off views
#
# Each stage leaves a stamp whose name holds a hash of the stage's inputs:
# its scripts, the flow settings, the constraints it reads and the stamp of
# the stage before. A stage is run again when any of them changes in content.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build/tpe
DESIGN_JSON ?= design.json
export BUILD_DIR := $(BUILD)
export DESIGN_JSON
export QT_QPA_PLATFORM := offscreen

OPENROAD := openroad -no_init -exit
YOSYS := yosys
KLAYOUT := klayout
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
FLOW_COMMON := flow/common.tcl flow/settings.tcl
SDC := constraints/func.sdc constraints/shift.sdc

# hash of the previous stamp's name and the contents of the given files
chain = $(shell (echo $(1); cat $(2)) | sha256sum | cut -c1-16)

SYNTH := $(STAMPS)/synth.$(call chain,,$(DESIGN_JSON) $(RTL) flow/synth.tcl $(FLOW_COMMON))
FLOORPLAN := $(STAMPS)/floorplan.$(call chain,$(SYNTH),flow/floorplan.tcl $(FLOW_COMMON))
PDN := $(STAMPS)/pdn.$(call chain,$(FLOORPLAN),flow/pdn.tcl $(FLOW_COMMON))
PLACE := $(STAMPS)/place.$(call chain,$(PDN),flow/place.tcl $(FLOW_COMMON) $(SDC))
CTS := $(STAMPS)/cts.$(call chain,$(PLACE),flow/cts.tcl $(FLOW_COMMON) $(SDC))
GRT := $(STAMPS)/grt.$(call chain,$(CTS),flow/grt.tcl $(FLOW_COMMON) $(SDC))
ROUTE := $(STAMPS)/route.$(call chain,$(GRT),flow/drt.tcl $(FLOW_COMMON) $(SDC))
FINISH := $(STAMPS)/finish.$(call chain,$(ROUTE),flow/finish.tcl flow/stream.py $(FLOW_COMMON) $(SDC))
VIEWS := $(STAMPS)/views.$(call chain,$(FINISH),flow/views.tcl $(FLOW_COMMON) $(SDC))
PICTURE := $(STAMPS)/picture.$(call chain,$(PLACE),flow/picture.tcl)
PICTURE_FINAL := $(STAMPS)/picture_final.$(call chain,$(FINISH),flow/picture.tcl flow/gds_picture.py)

.PHONY: all synth floorplan pdn place cts grt route finish views picture picture-final early check-floorplan ci-flow ci mutants-standin mutants-standin-open review model signoff clean
all: views picture picture-final

synth: $(SYNTH)
floorplan: $(FLOORPLAN)
pdn: $(PDN)
place: $(PLACE)
cts: $(CTS)
grt: $(GRT)
route: $(ROUTE)
finish: $(FINISH)
views: $(VIEWS)
picture: $(PICTURE)
picture-final: $(PICTURE_FINAL)

# run_stage NAME COMMAND: the stage's log, and on success its new stamp
define run_stage
	@mkdir -p $(STAMPS) $(LOGS)
	@echo "== $(1)"
	@start=$$(date +%s); $(2) > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }; \
	  echo "$(1): $$(( $$(date +%s) - start )) s"
	@rm -f $(STAMPS)/$(1).*
	@touch $@
endef

$(SYNTH):
	$(call run_stage,synth,$(YOSYS) -c flow/synth.tcl)

$(FLOORPLAN): $(SYNTH)
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(PDN): $(FLOORPLAN)
	$(call run_stage,pdn,$(OPENROAD) flow/pdn.tcl)

$(PLACE): $(PDN)
	$(call run_stage,place,$(OPENROAD) flow/place.tcl)

$(CTS): $(PLACE)
	$(call run_stage,cts,$(OPENROAD) flow/cts.tcl)

$(GRT): $(CTS)
	$(call run_stage,grt,$(OPENROAD) flow/grt.tcl)

$(ROUTE): $(GRT)
	$(call run_stage,route,$(OPENROAD) flow/drt.tcl)

$(FINISH): $(ROUTE)
	$(call run_stage,finish,{ $(OPENROAD) flow/finish.tcl && $(STREAM); })

$(VIEWS): $(FINISH)
	$(call run_stage,views,for corner in slow typical fast; do VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl || exit 1; done)

$(PICTURE): $(PLACE)
	$(call run_stage,picture,$(OPENROAD) flow/picture.tcl)

$(PICTURE_FINAL): $(FINISH)
	$(call run_stage,picture_final,{ PICTURE_STAGE=final $(OPENROAD) flow/picture.tcl && \
	  $(KLAYOUT) -zz -rd gds=$(BUILD)/final.gds -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  -rd png=$(BUILD)/final_gds.png -r flow/gds_picture.py; })

# GDS with the kit's layer map, the SRAMs as black boxes
LEFS = $(shell tclsh <<< 'source flow/common.tcl; puts [lef_files]')
CELL_GDS = $(shell tclsh <<< 'source flow/common.tcl; puts [gds_files]')
STREAM = $(KLAYOUT) -zz -rd design=tpe -rd in_def=$(BUILD)/final.def -rd out_gds=$(BUILD)/final.gds \
  -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
  -rd lef_files="$(LEFS)" -rd gds_files="$(CELL_GDS)" -r flow/stream.py

# Floorplan and scan targets on the placed design
check-floorplan: $(PLACE)
	$(OPENROAD) scripts/check_floorplan.tcl

# Constraints and taps on the placed database
early: $(PLACE)
	signoff run signoff/tpe.toml --early $(BUILD)/placed.odb

# CI: the flow through global placement, with its checks
ci-flow: $(PLACE) check-floorplan

# Sign-off's mutant check cannot build this design (signoff/pending), so the
# project's own mutation test of the bench stands in for it
ci:
	signoff run signoff/tpe.toml --only lock,design,bench,coverage --out build/signoff/ci-function -j 8
	$(MAKE) --no-print-directory -k xcheck mutants-standin-open ci-flow early

mutants-standin:
	python3 scripts/mutants/mutants.py --work build/mutants

# A stand-in result under its bars passes here only while signoff/pending
# lists it; a build or run failure always fails
mutants-standin-open:
	@python3 scripts/mutants/mutants.py --work build/mutants | tee build/mutants.log; status=$${PIPESTATUS[0]}; \
	  if [ $$status -ne 0 ]; then \
	    tail -1 build/mutants.log | grep -q '^FAIL mutants_standin: caught ' && grep -q '^mutants_standin ' signoff/pending \
	      && echo "OPEN mutants_standin: listed in signoff/pending" || exit 1; \
	  fi

# Figures for the plan review's findings 9 to 12 at each stage
REVIEW_STAGES := placed:0 cts:1 grt:1
review:
	@mkdir -p $(BUILD)/reports
	@for stage in $(REVIEW_STAGES); do name=$${stage%%:*}; \
	  REVIEW_INPUT=$(BUILD)/$$name.odb REVIEW_REPORT=$(BUILD)/reports/review_$$name.txt REVIEW_PROPAGATED=$${stage##*:} \
	  $(OPENROAD) scripts/review_findings.tcl > $(LOGS)/review_$$name.log 2>&1 || { tail -5 $(LOGS)/review_$$name.log; exit 1; }; done
	REVIEW_INPUT=$(BUILD)/final.odb REVIEW_REPORT=$(BUILD)/reports/review_final.txt REVIEW_PROPAGATED=1 REVIEW_EXTRACT=1 \
	  $(OPENROAD) scripts/review_findings.tcl > $(LOGS)/review_final.log 2>&1

# Protocol models, outside CI
model:
	$(MAKE) -C model/murphi model

# Own checks beside sign-off
-include scripts/checks/checks.mk scripts/xcheck/xcheck.mk scripts/mutants/proofs/proofs.mk

signoff: all
	status=0; signoff run signoff/tpe.toml || status=1; \
	  $(MAKE) --no-print-directory -k own-checks xcheck mutants-standin review || status=1; exit $$status

clean:
	rm -rf $(BUILD)
