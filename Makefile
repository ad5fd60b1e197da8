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
ECO_SDC := constraints/eco_func.sdc constraints/shift.sdc

# hash of the previous stamp's name and the contents of the given files
chain = $(shell (echo $(1); cat $(2)) | sha256sum | cut -c1-16)

SYNTH := $(STAMPS)/synth.$(call chain,,$(DESIGN_JSON) $(RTL) flow/synth.tcl $(FLOW_COMMON))
FLOORPLAN := $(STAMPS)/floorplan.$(call chain,$(SYNTH),flow/floorplan.tcl $(FLOW_COMMON))
PDN := $(STAMPS)/pdn.$(call chain,$(FLOORPLAN),flow/pdn.tcl $(FLOW_COMMON))
PLACE := $(STAMPS)/place.$(call chain,$(PDN),flow/place.tcl $(FLOW_COMMON) $(SDC))
CTS := $(STAMPS)/cts.$(call chain,$(PLACE),flow/cts.tcl flow/tree.tcl $(FLOW_COMMON) $(SDC))
GRT := $(STAMPS)/grt.$(call chain,$(CTS),flow/grt.tcl $(FLOW_COMMON) $(SDC))
ROUTE := $(STAMPS)/route.$(call chain,$(GRT),flow/drt.tcl flow/router.tcl $(FLOW_COMMON) $(SDC))
CLOSE_FLOW := flow/eco_extract.tcl flow/close.tcl flow/eco.tcl flow/router.tcl $(FLOW_COMMON) $(SDC)
CLOSE1 := $(STAMPS)/close1.$(call chain,$(ROUTE),$(CLOSE_FLOW))
CLOSE2 := $(STAMPS)/close2.$(call chain,$(CLOSE1),$(CLOSE_FLOW))
CLOSE3 := $(STAMPS)/close3.$(call chain,$(CLOSE2),$(CLOSE_FLOW))
CLOSE4 := $(STAMPS)/close4.$(call chain,$(CLOSE3),$(CLOSE_FLOW))
CLOSE := $(STAMPS)/close.$(call chain,$(ROUTE),$(CLOSE_FLOW))
FINISH := $(STAMPS)/finish.$(call chain,$(CLOSE),flow/finish.tcl flow/stream.py $(FLOW_COMMON) $(SDC))
VIEWS := $(STAMPS)/views.$(call chain,$(FINISH),flow/views.tcl $(FLOW_COMMON) $(SDC))
ECO_FLOW := flow/eco_extract.tcl flow/eco_round.tcl flow/eco_steps.tcl flow/eco.tcl flow/router.tcl $(FLOW_COMMON) $(ECO_SDC)
ECO1 := $(STAMPS)/eco1.$(call chain,$(FINISH),$(ECO_FLOW))
ECO2 := $(STAMPS)/eco2.$(call chain,$(ECO1),$(ECO_FLOW))
ECO_FINISH := $(STAMPS)/eco_finish.$(call chain,$(ECO2),flow/eco_finish.tcl flow/stream.py $(FLOW_COMMON))
ECO_VIEWS := $(STAMPS)/eco_views.$(call chain,$(ECO_FINISH),flow/views.tcl $(FLOW_COMMON) $(ECO_SDC))
PICTURE := $(STAMPS)/picture.$(call chain,$(PLACE),flow/picture.tcl)
PICTURE_FINAL := $(STAMPS)/picture_final.$(call chain,$(FINISH),flow/picture.tcl flow/gds_picture.py)

.PHONY: pace all synth floorplan pdn place cts grt route close finish views picture picture-final layout-picture unit-size unit-table unit-size-frozen early check-floorplan ci-flow ci ci-function mutants-standin mutants-standin-open review hold-buffers model signoff clean
.PHONY: eco1 eco2 eco eco-views commit-views commit-eco-views signoff-eco
all: views picture picture-final

synth: $(SYNTH)
floorplan: $(FLOORPLAN)
pdn: $(PDN)
place: $(PLACE)
cts: $(CTS)
grt: $(GRT)
route: $(ROUTE)
close: $(CLOSE)
finish: $(FINISH)
views: $(VIEWS)
picture: $(PICTURE)
picture-final: $(PICTURE_FINAL)
eco1: $(ECO1)
eco2: $(ECO2)
eco: $(ECO_FINISH)
eco-views: $(ECO_VIEWS)

# Threads by stage. A stage repeats exactly only at the thread count it was
# run with, so each is fixed here, and FLOW_THREADS overrides them all.
STAGE_THREADS_place := 6
STAGE_THREADS_cts := 6
STAGE_THREADS_route := 12
STAGE_THREADS_close := 12
STAGE_THREADS_close1 := 12
STAGE_THREADS_close2 := 12
STAGE_THREADS_close3 := 12
STAGE_THREADS_close4 := 12
stage_threads = $(or $(FLOW_THREADS),$(STAGE_THREADS_$(1)),8)

# run_stage NAME COMMAND: the stage's log, and on success its new stamp
define run_stage
	@mkdir -p $(STAMPS) $(LOGS)
	@echo "== $(1)"
	@start=$$(date +%s); export FLOW_THREADS=$(call stage_threads,$(1)); $(2) > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }; \
	  echo "$(1): $$(( $$(date +%s) - start )) s"
	@rm -f $(STAMPS)/$(1).*
	@touch $@
endef

# A round whose incremental route stops on a pin without access point
# (code 4) is taken up again from its pre-route checkpoint; after its last
# incremental attempt it routes every wire from the guides. The closing
# rounds run flow/eco.tcl, the clock-raise ECO rounds flow/eco_round.tcl
# (the third argument).
retried_round = { ECO_ROUND=$(1) $(ROUTE_ENV) /usr/bin/time -v -o $(2) $(OPENROAD) $(or $(3),flow/eco.tcl); rc=$$?; \
  while [ $$rc -eq 4 ]; do ECO_ROUND=$(1) ECO_RESUME_ROUTE=1 $(ROUTE_ENV) /usr/bin/time -v -a -o $(2) $(OPENROAD) $(or $(3),flow/eco.tcl); rc=$$?; done; \
  [ $$rc -eq 0 ]; }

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

# The detailed router keeps every worker of a quarter of the die until that
# quarter is done, and each worker's box is widened by 2 um on every side;
# flow/router.tcl gives it gcells of 1,140 nm in place of the global
# router's 570 nm, which took the route's peak from about 48.9 GB to
# 30.0 GB resident (r13). The route and closing stages run on glibc's
# allocator (jemalloc crashed the router on r9's database while it loaded
# access points) and log their peak with /usr/bin/time. ROUTE_ENV passes a
# setting for a trial.
ROUTE_ENV ?=
$(ROUTE): $(GRT)
	@test -x /usr/bin/time || { echo "route: /usr/bin/time is missing (Debian package time)"; exit 1; }
	$(call run_stage,route,$(ROUTE_ENV) /usr/bin/time -v -o $(LOGS)/route.time $(OPENROAD) flow/drt.tcl)
	@grep -E 'Maximum resident|Elapsed' $(LOGS)/route.time

# Closing stage on the routed database: extraction in a session of its own,
# Vt swaps on the extracted wires, then a repair round for what the swaps
# leave, routed again from the global router's guides, and Vt swaps on that
# route's extraction; then a second repair round on those extracted wires,
# routed again, and Vt swaps on its extraction; a third round (useful skew)
# a fourth (slew splits, buffer chains, port-side copies of gates) and a
# fifth (repeaters on nets over the slew limit), each routed incrementally
# and followed by Vt swaps on its extraction
# Each of the first four rounds is a stage of its own, so that a stopped
# build takes up again at the round it stopped in; the last round's stamp
# keeps the name that the whole closing stage had, and the round stamps are
# kept (.SECONDARY) but not asked for where that stamp is current
.SECONDARY: $(CLOSE1) $(CLOSE2) $(CLOSE3) $(CLOSE4)
$(CLOSE1): $(ROUTE)
	@test -x /usr/bin/time || { echo "close: /usr/bin/time is missing (Debian package time)"; exit 1; }
	$(call run_stage,close1,{ ECO_ROUND=close $(OPENROAD) flow/eco_extract.tcl && $(OPENROAD) flow/close.tcl && \
	  ECO_ROUND=close $(ROUTE_ENV) /usr/bin/time -v -o $(LOGS)/close_route.time $(OPENROAD) flow/eco.tcl; })

$(CLOSE2): $(CLOSE1)
	$(call run_stage,close2,{ ECO_ROUND=trim $(OPENROAD) flow/eco_extract.tcl && CLOSE_PASS=trim $(OPENROAD) flow/close.tcl && \
	  ECO_ROUND=close2 $(ROUTE_ENV) /usr/bin/time -v -o $(LOGS)/close2_route.time $(OPENROAD) flow/eco.tcl; })

$(CLOSE3): $(CLOSE2)
	$(call run_stage,close3,{ ECO_ROUND=trim2 $(OPENROAD) flow/eco_extract.tcl && CLOSE_PASS=trim2 $(OPENROAD) flow/close.tcl && \
	  $(call retried_round,close3,$(LOGS)/close3_route.time); })

$(CLOSE4): $(CLOSE3)
	$(call run_stage,close4,{ ECO_ROUND=trim3 $(OPENROAD) flow/eco_extract.tcl && CLOSE_PASS=trim3 $(OPENROAD) flow/close.tcl && \
	  $(call retried_round,close4,$(LOGS)/close4_route.time); })

$(CLOSE): $(CLOSE4)
	$(call run_stage,close,{ ECO_ROUND=trim4 $(OPENROAD) flow/eco_extract.tcl && CLOSE_PASS=trim4 $(OPENROAD) flow/close.tcl && \
	  $(call retried_round,close5,$(LOGS)/close5_route.time) && \
	  ECO_ROUND=trim5 $(OPENROAD) flow/eco_extract.tcl && CLOSE_PASS=trim5 $(OPENROAD) flow/close.tcl; })

$(FINISH): $(CLOSE)
	$(call run_stage,finish,{ $(OPENROAD) flow/finish.tcl && $(call stream,final); })

# Views of a revision: a session for each corner, then one for each mode
view_sessions = ( for corner in slow typical fast; do VIEW_REVISION=$(1) VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl || exit 1; done; \
  for mode in func shift; do VIEW_REVISION=$(1) VIEW_MODE=$$mode $(OPENROAD) flow/views.tcl || exit 1; done )

$(VIEWS): $(FINISH)
	$(call run_stage,views,{ $(call view_sessions,base) && ln -f $(BUILD)/final.gds $(BUILD)/views/tpe.gds; })

# Clock-raise ECO rounds on the routed base. Each extracts its start
# database in a session of its own, then repairs, legalizes, routes and
# fills. ECO_RESUME_ROUTE=1 takes a round up again from its pre-route
# checkpoint, and ECO_ROUTE_MIN_GB stops it before routing when less memory
# than that is free.
eco_round = $(call run_stage,eco$(1),{ $(if $(ECO_RESUME_ROUTE),,ECO_ROUND=$(1) $(OPENROAD) flow/eco_extract.tcl &&) \
  $(call retried_round,$(1),$(LOGS)/eco$(1)_route.time,flow/eco_round.tcl); })

$(ECO1): $(FINISH)
	$(call eco_round,1)

$(ECO2): $(ECO1)
	$(call eco_round,2)

$(ECO_FINISH): $(ECO2)
	$(call run_stage,eco_finish,{ ECO_ROUND=2 $(OPENROAD) flow/eco_finish.tcl && $(call stream,eco_final); })

$(ECO_VIEWS): $(ECO_FINISH)
	$(call run_stage,eco_views,{ $(call view_sessions,eco) && ln -f $(BUILD)/eco_final.gds $(BUILD)/eco_views/tpe.gds; })

# The small views are kept in views/ for integration, and sign-off holds
# them equal to the build
SMALL_VIEWS := tpe.lef tpe_slow.lib tpe_typical.lib tpe_fast.lib tpe_pins.csv
commit-views: $(VIEWS)
	mkdir -p views/base && cp $(addprefix $(BUILD)/views/,$(SMALL_VIEWS)) views/base/

commit-eco-views: $(ECO_VIEWS)
	mkdir -p views/eco && cp $(addprefix $(BUILD)/eco_views/,$(SMALL_VIEWS)) views/eco/

$(PICTURE): $(PLACE)
	$(call run_stage,picture,$(OPENROAD) flow/picture.tcl)

$(PICTURE_FINAL): $(FINISH)
	$(call run_stage,picture_final,{ PICTURE_STAGE=final $(OPENROAD) flow/picture.tcl && \
	  $(KLAYOUT) -zz -rd gds=$(BUILD)/final.gds -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  -rd png=$(BUILD)/final_gds.png -r flow/gds_picture.py; })

# Small picture of the final layout: cells by unit, macros, pins and M7
# bands. LAYOUT_DB draws another database, such as a kept run's, without
# running the flow.
LAYOUT_DB ?=
LAYOUT_PNG ?= $(BUILD)/layout.png
layout-picture: $(if $(LAYOUT_DB),,$(FINISH))
	@mkdir -p $(BUILD) $(dir $(LAYOUT_PNG))
	PICTURE_INPUT=$(or $(LAYOUT_DB),$(BUILD)/final.odb) PICTURE_DATA=$(BUILD)/layout_units.json \
	  openroad -python -no_init -exit flow/layout_units.py
	$(KLAYOUT) -zz -rd data=$(BUILD)/layout_units.json -rd png=$(LAYOUT_PNG) -r flow/layout_picture.py

# Size of each unit: the flow's synthesis with the units kept as modules,
# against the flat netlist. make unit-size holds the specification's unit
# table to both (UNIT_TABLE checks another copy), and make unit-table writes
# the table again from them and the frozen RTL's figures.
UNIT_TABLE ?= doc/spec.rst
UNIT_STAT := $(BUILD)/units/reports/unit_stat.json
UNIT_FROZEN := runs/unit_size_frozen.json
unit_size = python3 scripts/unit_size.py --stat $(UNIT_STAT) --netlist $(BUILD)/synth.v --frozen $(UNIT_FROZEN)

$(UNIT_STAT): $(SYNTH) scripts/unit_size.tcl
	@mkdir -p $(BUILD)/units $(LOGS)
	BUILD_DIR=$(BUILD)/units $(YOSYS) -c scripts/unit_size.tcl > $(LOGS)/unit_size.log 2>&1 || { tail -30 $(LOGS)/unit_size.log; exit 1; }

unit-size: $(UNIT_STAT)
	@mkdir -p $(BUILD)/reports
	$(unit_size) --figures $(BUILD)/reports/unit_size.json --check $(UNIT_TABLE) | tee $(BUILD)/reports/unit_size.txt

unit-table: $(UNIT_STAT)
	$(unit_size) --write $(UNIT_TABLE)

# Figures of the frozen RTL, from its commit's RTL and synthesis script
FROZEN_RTL := 44c07ac
FROZEN_BUILD := $(abspath $(BUILD))/frozen
unit-size-frozen:
	rm -rf $(FROZEN_BUILD)
	mkdir -p $(FROZEN_BUILD)/source $(FROZEN_BUILD)/units $(LOGS)
	git archive $(FROZEN_RTL) | tar -x -C $(FROZEN_BUILD)/source
	cd $(FROZEN_BUILD)/source && BUILD_DIR=$(FROZEN_BUILD) DESIGN_JSON=design.json \
	  $(YOSYS) -c flow/synth.tcl > $(abspath $(LOGS))/unit_size_frozen_synth.log 2>&1
	cd $(FROZEN_BUILD)/source && BUILD_DIR=$(FROZEN_BUILD)/units DESIGN_JSON=design.json \
	  $(YOSYS) -c $(CURDIR)/scripts/unit_size.tcl > $(abspath $(LOGS))/unit_size_frozen.log 2>&1
	python3 scripts/unit_size.py --stat $(FROZEN_BUILD)/units/reports/unit_stat.json --netlist $(FROZEN_BUILD)/synth.v \
	  --rtl $(FROZEN_RTL) --source "make unit-size-frozen on $(FROZEN_RTL)" --figures $(UNIT_FROZEN)

# GDS with the kit's layer map, the SRAMs as black boxes
LEFS = $(shell tclsh <<< 'source flow/common.tcl; puts [lef_files]')
CELL_GDS = $(shell tclsh <<< 'source flow/common.tcl; puts [gds_files]')
stream = $(KLAYOUT) -zz -rd design=tpe -rd in_def=$(BUILD)/$(1).def -rd out_gds=$(BUILD)/$(1).gds \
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
# The checks run side by side, since the placement alone takes most of the
# time
ci:
	$(MAKE) --no-print-directory -k -j 4 ci-function xcheck mutants-standin-open ci-flow early

ci-function:
	signoff run signoff/tpe.toml --only lock,design,bench,coverage --out build/signoff/ci-function -j 8

mutants-standin:
	python3 scripts/mutants/mutants.py --work build/mutants

# A stand-in result under its bars passes only at or above the figures of
# its row in signoff/pending, and never under the control-logic bar
mutants-standin-open:
	@mkdir -p build; python3 scripts/mutants/mutants.py --work build/mutants | tee build/mutants.log; \
	  python3 scripts/mutants/gate.py build/mutants.log

# Receive pace of hits with FPDU boundaries inside beats and of TCP segments
# that cut FPDUs, a miss listed in signoff/pending (receive_pace), outside
# sign-off's bench
PACE := $(BUILD)/pace
pace:
	@mkdir -p $(PACE)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module tpe_tb \
	  -Itb -Mdir $(PACE)/obj -o bench scripts/xcheck/ICGx2_ASAP7_75t_L.v tb/models/*.sv $(RTL) tb/tpe_tb.sv \
	  > $(PACE)/build.log 2>&1 || { tail -20 $(PACE)/build.log; exit 1; }
	$(PACE)/obj/bench +test=pace +period_ns=1 > $(PACE)/run.log 2>&1; grep '^BENCH' $(PACE)/run.log; \
	  test "$$(grep '^BENCH' $(PACE)/run.log | tail -1)" = "BENCH PASS"

# Figures for the plan review's findings 9 to 12 at each stage
REVIEW_STAGES := placed:0 cts:1 grt:1
review:
	@mkdir -p $(BUILD)/reports
	@for stage in $(REVIEW_STAGES); do name=$${stage%%:*}; \
	  REVIEW_INPUT=$(BUILD)/$$name.odb REVIEW_REPORT=$(BUILD)/reports/review_$$name.txt REVIEW_PROPAGATED=$${stage##*:} \
	  $(OPENROAD) scripts/review_findings.tcl > $(LOGS)/review_$$name.log 2>&1 || { tail -5 $(LOGS)/review_$$name.log; exit 1; }; done
	REVIEW_INPUT=$(BUILD)/final.odb REVIEW_REPORT=$(BUILD)/reports/review_final.txt REVIEW_PROPAGATED=1 REVIEW_EXTRACT=1 \
	  $(OPENROAD) scripts/review_findings.tcl > $(LOGS)/review_final.log 2>&1

# Hold cells of a stage database by the endpoint class they pad
HOLD_STAGE ?= cts
hold-buffers:
	HOLD_INPUT=$(BUILD)/$(HOLD_STAGE).odb $(OPENROAD) scripts/hold_buffers.tcl

# Protocol models, outside CI
model:
	$(MAKE) -C model/murphi model

# Own checks beside sign-off
-include scripts/checks/checks.mk scripts/xcheck/xcheck.mk scripts/rtl_compare/rtl_compare.mk scripts/mutants/proofs/proofs.mk

# The own checks are called as make by name: a line with $(MAKE) runs even
# under make -n, and it would start the whole sign-off run with it
# Both revisions: the base with its views and pictures, sign-off and the
# project's own checks, then the ECO rounds with theirs (signoff-eco)
signoff: all
	status=0; signoff run signoff/tpe.toml || status=1; \
	  make --no-print-directory -k own-checks xcheck rtl-compare mutants-standin pace review || status=1; \
	  make --no-print-directory signoff-eco || status=1; exit $$status

signoff-eco: eco-views
	status=0; signoff run signoff/tpe_eco.toml || status=1; \
	  make --no-print-directory -k check-eco-frozen check-slvt-share check-clock-slew SLVT_INPUT=$(BUILD)/eco_final.odb \
	  SLEW_ODB=$(BUILD)/eco_final.odb SLEW_SDC="$(ECO_SDC)" SPEF_DIR=$(BUILD)/eco_views || status=1; exit $$status

clean:
	rm -rf $(BUILD)
