# Own checks of tpe beside sign-off: make own-checks (make -k to see every verdict)
CHECKS_BUILD ?= build/tpe
CHECKS_WORK ?= build/checks
CHECKS_OPENROAD ?= openroad -no_init -exit
CHECKS_PYTHON ?= openroad -python -no_init -exit
CHECK_CORNERS ?= SS TT FF

SCAN_NETLIST ?= $(CHECKS_BUILD)/final.v
SLVT_INPUT ?= $(CHECKS_BUILD)/final.odb
OUTLINE_ODB ?= $(CHECKS_BUILD)/floorplan.odb
INSERTION_ODB ?= $(CHECKS_BUILD)/cts.odb
BANDS_ODB ?= $(CHECKS_BUILD)/final.odb
SLEW_ODB ?= $(CHECKS_BUILD)/final.odb
SLEW_SDC ?= $(filter-out constraints/eco_%,$(sort $(wildcard constraints/*.sdc)))
ECO_START_ODB ?= $(CHECKS_BUILD)/final.odb
ECO_ODB ?= $(CHECKS_BUILD)/eco_final.odb

# SPEF of the final layout by corner, as the views stage writes it. The
# insertion check estimates from placement unless INSERTION_SPEF_DIR is set.
SPEF_DIR ?= $(CHECKS_BUILD)/views
INSERTION_SPEF_DIR ?=
corner_view = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))

# run_check NAME COMMAND: the log in CHECKS_WORK, its verdict line on the
# terminal, and a failure when the command fails, prints FAIL or prints no verdict
run_check = $(2) > $(CHECKS_WORK)/$(1).log 2>&1 || status=1; grep -E '^(PASS|FAIL) ' $(CHECKS_WORK)/$(1).log \
  || { echo "FAIL $(1): no verdict, see $(CHECKS_WORK)/$(1).log"; status=1; }; \
  ! grep -q '^FAIL ' $(CHECKS_WORK)/$(1).log || status=1;

.PHONY: own-checks check-scan-shift check-slvt-share check-outline check-clock-insertion check-m7-bands check-clock-slew check-eco-frozen
own-checks: check-scan-shift check-slvt-share check-outline check-clock-insertion check-m7-bands check-clock-slew

check-scan-shift:
	@mkdir -p $(CHECKS_WORK)
	@status=0; $(call run_check,scan_shift,python3 scripts/checks/scan_shift.py $(SCAN_NETLIST) \
	  --work $(CHECKS_WORK)/scan_shift --macro-models $(sort $(wildcard tb/models/*.sv))) exit $$status

check-slvt-share:
	@mkdir -p $(CHECKS_WORK)
	@status=0; $(call run_check,slvt_share,CHECK_INPUT=$(SLVT_INPUT) $(CHECKS_OPENROAD) scripts/checks/slvt_share.tcl) exit $$status

check-outline:
	@mkdir -p $(CHECKS_WORK)
	@status=0; $(call run_check,outline,CHECK_INPUT=$(OUTLINE_ODB) $(CHECKS_OPENROAD) scripts/checks/outline.tcl) exit $$status

check-clock-insertion:
	@mkdir -p $(CHECKS_WORK)
	@status=0; $(foreach corner,$(CHECK_CORNERS),$(call run_check,clock_insertion_$(corner),CHECK_INPUT=$(INSERTION_ODB) \
	  CHECK_CORNER=$(corner) CHECK_SPEF=$(if $(INSERTION_SPEF_DIR),$(INSERTION_SPEF_DIR)/tpe_$(call corner_view,$(corner)).spef) \
	  $(CHECKS_OPENROAD) scripts/checks/clock_insertion.tcl)) exit $$status

check-m7-bands:
	@mkdir -p $(CHECKS_WORK)
	@status=0; $(call run_check,m7_bands,CHECK_INPUT=$(BANDS_ODB) $(CHECKS_PYTHON) scripts/checks/m7_bands.py) exit $$status

check-clock-slew:
	@mkdir -p $(CHECKS_WORK)
	@status=0; $(if $(SLEW_SDC),,echo "FAIL clock_slew: no SDC"; status=1;) \
	$(foreach sdc,$(SLEW_SDC),$(foreach corner,$(CHECK_CORNERS),$(call run_check,clock_slew_$(basename $(notdir $(sdc)))_$(corner),\
	  CHECK_INPUT=$(SLEW_ODB) CHECK_SDC=$(sdc) CHECK_CORNER=$(corner) CHECK_SPEF=$(SPEF_DIR)/tpe_$(call corner_view,$(corner)).spef \
	  $(CHECKS_OPENROAD) scripts/checks/clock_slew.tcl))) exit $$status

check-eco-frozen:
	@mkdir -p $(CHECKS_WORK)
	@status=0; $(call run_check,eco_frozen,CHECK_START=$(ECO_START_ODB) CHECK_INPUT=$(ECO_ODB) \
	  $(CHECKS_PYTHON) scripts/checks/eco_frozen.py) exit $$status
