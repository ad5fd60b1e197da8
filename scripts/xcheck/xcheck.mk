# Four-state check of the top in Icarus Verilog: make xcheck
XCHECK_DIR ?= build/xcheck
XCHECK_RTL ?= rtl/tpe_pkg.sv $(filter-out rtl/tpe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
XCHECK_MODELS ?= $(sort $(wildcard tb/models/*.sv)) scripts/xcheck/ICGx2_ASAP7_75t_L.v
XCHECK_TB ?= scripts/xcheck/tpe_xcheck_tb.sv

.PHONY: xcheck
xcheck:
	@mkdir -p $(XCHECK_DIR)
	@iverilog -g2012 -o $(XCHECK_DIR)/tpe_xcheck.vvp -s tpe_xcheck_tb $(XCHECK_RTL) $(XCHECK_MODELS) $(XCHECK_TB) > $(XCHECK_DIR)/build.log 2>&1 \
	  || { grep -v "sorry: constant selects" $(XCHECK_DIR)/build.log; echo "XCHECK FAIL: the simulation did not build"; exit 1; }
	@vvp -n $(XCHECK_DIR)/tpe_xcheck.vvp > $(XCHECK_DIR)/run.log 2>&1; status=$$?; \
	  cat $(XCHECK_DIR)/run.log; \
	  if [ $$status -ne 0 ] || grep -q "XCHECK FAIL" $(XCHECK_DIR)/run.log || ! grep -qx "XCHECK PASS" $(XCHECK_DIR)/run.log; then \
	    echo "XCHECK FAIL: see $(XCHECK_DIR)/run.log"; exit 1; \
	  fi
