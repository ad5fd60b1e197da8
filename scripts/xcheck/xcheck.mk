# Four-state check of the top in Icarus Verilog: make xcheck
XCHECK_DIR ?= build/xcheck
XCHECK_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(or $(DESIGN_JSON),design.json)"))["files"]))')
XCHECK_MODELS ?= $(sort $(wildcard tb/models/*.sv)) scripts/xcheck/ICGx2_ASAP7_75t_L.v
XCHECK_TB ?= scripts/xcheck/tpe_xcheck_tb.sv
XCHECK_YOSYS ?= yosys

.PHONY: xcheck xcheck-unreset
xcheck:
	@mkdir -p $(XCHECK_DIR)
	@rm -f $(XCHECK_DIR)/tpe_elaborated.v $(XCHECK_DIR)/tpe_xcheck.vvp $(XCHECK_DIR)/run.log
	@start=$$(date +%s%N); \
	  XCHECK_RTL="$(XCHECK_RTL)" XCHECK_MODELS="$(XCHECK_MODELS)" XCHECK_DIR="$(XCHECK_DIR)" \
	  $(XCHECK_YOSYS) -q -l $(XCHECK_DIR)/elaborate.log -c scripts/xcheck/elaborate.tcl > /dev/null 2>&1 \
	  || { grep -E "^ERROR" $(XCHECK_DIR)/elaborate.log; echo "XCHECK FAIL: the elaboration did not finish"; exit 1; }; \
	  echo "XCHECK elaboration $$(( ($$(date +%s%N) - start) / 1000000 )) ms"
	@start=$$(date +%s%N); \
	  iverilog -g2012 -o $(XCHECK_DIR)/tpe_xcheck.vvp -s tpe_xcheck_tb $(XCHECK_DIR)/tpe_elaborated.v $(XCHECK_MODELS) $(XCHECK_TB) \
	  > $(XCHECK_DIR)/build.log 2>&1 || { cat $(XCHECK_DIR)/build.log; echo "XCHECK FAIL: the simulation did not build"; exit 1; }; \
	  timeout 300 vvp -n $(XCHECK_DIR)/tpe_xcheck.vvp > $(XCHECK_DIR)/run.log 2>&1; status=$$?; \
	  cat $(XCHECK_DIR)/run.log; \
	  echo "XCHECK simulation $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	  if [ $$status -ne 0 ] || grep -q "XCHECK FAIL" $(XCHECK_DIR)/run.log || ! grep -qx "XCHECK PASS" $(XCHECK_DIR)/run.log; then \
	    echo "XCHECK FAIL: see $(XCHECK_DIR)/run.log"; exit 1; \
	  fi

# The check on a copy of the RTL in which the pending-request flop of the
# AXI4-Lite slave has lost its reset. It must fail with an unknown output.
XCHECK_UNRESET_DIR ?= $(XCHECK_DIR)/unreset
xcheck-unreset:
	@rm -rf $(XCHECK_UNRESET_DIR)
	@mkdir -p $(XCHECK_UNRESET_DIR)/rtl
	@cp $(XCHECK_RTL) $(XCHECK_UNRESET_DIR)/rtl/
	@sed -i "/^ *pending <= 1'b0;$$/d" $(XCHECK_UNRESET_DIR)/rtl/tpe_regs_axil.sv
	@! cmp -s rtl/tpe_regs_axil.sv $(XCHECK_UNRESET_DIR)/rtl/tpe_regs_axil.sv \
	  || { echo "XCHECK FAIL: the reset of pending was not found in tpe_regs_axil"; exit 1; }
	@if $(MAKE) --no-print-directory xcheck XCHECK_DIR=$(XCHECK_UNRESET_DIR) \
	    XCHECK_RTL="$(addprefix $(XCHECK_UNRESET_DIR)/rtl/,$(notdir $(XCHECK_RTL)))"; then \
	  echo "XCHECK FAIL: the check passed on the unreset copy"; exit 1; \
	elif ! grep -q "^XCHECK unknown axil_.* during register accesses$$" $(XCHECK_UNRESET_DIR)/run.log; then \
	  echo "XCHECK FAIL: the unreset copy failed, but not on an AXI4-Lite output during the register accesses"; exit 1; \
	else \
	  echo "XCHECK seen to fail on the unreset copy"; \
	fi
