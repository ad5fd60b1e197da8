# RTL of tpe against its synthesized netlist, register by register: make rtl-compare
RTL_COMPARE_DIR ?= build/rtl_compare
RTL_COMPARE_NETLIST ?= $(BUILD)/synth.v
RTL_COMPARE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(or $(DESIGN_JSON),design.json)"))["files"]))')
RTL_COMPARE_JOBS ?= 4

# rtl_compare_run DIR NETLIST: both reads, then the comparison
define rtl_compare_run
	@mkdir -p $(1)
	@RTL_COMPARE_RTL="$(RTL_COMPARE_RTL)" RTL_COMPARE_OUT=$(1)/rtl.json \
	  yosys -q -l $(1)/read_rtl.log -c scripts/rtl_compare/read_rtl.tcl > /dev/null 2>&1 \
	  || { grep -E "^ERROR" $(1)/read_rtl.log; echo "FAIL rtl_compare: the RTL was not read"; exit 1; }
	@RTL_COMPARE_NETLIST=$(2) RTL_COMPARE_OUT=$(1)/netlist.json \
	  yosys -q -l $(1)/read_netlist.log -c scripts/rtl_compare/read_netlist.tcl > /dev/null 2>&1 \
	  || { grep -E "^ERROR" $(1)/read_netlist.log; echo "FAIL rtl_compare: the netlist was not read"; exit 1; }
	@python3 scripts/rtl_compare/compare.py $(1)/rtl.json $(1)/netlist.json --work $(1)/work \
	  --jobs $(RTL_COMPARE_JOBS) 2>&1 | tee $(1)/compare.log; exit $${PIPESTATUS[0]}
endef

.PHONY: rtl-compare rtl-compare-bad
rtl-compare:
	$(call rtl_compare_run,$(RTL_COMPARE_DIR),$(RTL_COMPARE_NETLIST))

# The comparison on a copy of the netlist in which two write-enable registers
# of the region ways take each other's next state. It must fail on them.
RTL_COMPARE_BAD_DIR ?= $(RTL_COMPARE_DIR)/bad
rtl-compare-bad:
	@mkdir -p $(RTL_COMPARE_BAD_DIR)
	@python3 scripts/rtl_compare/plant_fault.py $(RTL_COMPARE_NETLIST) $(RTL_COMPARE_BAD_DIR)/synth.v \
	  "u_lookup.u_region_cache.background_we_q[0]" "u_lookup.u_region_cache.background_we_q[1]"
	@if $(MAKE) --no-print-directory rtl-compare RTL_COMPARE_DIR=$(RTL_COMPARE_BAD_DIR)/run \
	    RTL_COMPARE_NETLIST=$(RTL_COMPARE_BAD_DIR)/synth.v > $(RTL_COMPARE_BAD_DIR)/make.log 2>&1; then \
	  echo "FAIL rtl_compare: the comparison passed on the planted fault"; exit 1; \
	elif ! grep -q "^differs D:u_lookup.u_region_cache.background_we_q\[0\]$$" $(RTL_COMPARE_BAD_DIR)/run/work/points.txt; then \
	  echo "FAIL rtl_compare: the planted fault failed, but not at background_we_q[0]"; exit 1; \
	else \
	  echo "rtl_compare seen to fail on the planted fault: $$(grep '^FAIL' $(RTL_COMPARE_BAD_DIR)/make.log)"; \
	fi
