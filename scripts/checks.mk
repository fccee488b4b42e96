CHECKS_OUT    ?= build/checks
CHECK_THREADS ?= 3
KIT_CELLS     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

MDM_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

.PHONY: check-clocks check-reset check-reset-rule

# clock and cell targets on the routed database, one session for each corner and mode
CLOCK_DB   ?= $(firstword $(wildcard $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_route.odb))
CLOCK_SPEF ?= $(wildcard $(FLOW_OUT)/6_final.spef)

check-clocks:
	@mkdir -p $(CHECKS_OUT)/clocks
	@test -n "$(CLOCK_DB)" || (echo "no routed database in $(FLOW_OUT)"; false)
	CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CHECKS_OUT=$(CHECKS_OUT)/clocks CHECK_THREADS=$(CHECK_THREADS) scripts/clock_report.sh

# four-state reset simulation, kit cells read as libraries so that only the wrapped cells are taken
check-reset:
	@mkdir -p $(CHECKS_OUT)/reset
	iverilog -g2012 -o $(CHECKS_OUT)/reset/reset_xcheck.vvp -s mdm_reset_xcheck scripts/reset_xcheck.sv \
	  $(MDM_RTL) $(wildcard sim/models/*.sv) $(addprefix -l ,$(wildcard $(KIT_CELLS)/asap7sc7p5t_*.v)) \
	  > $(CHECKS_OUT)/reset/compile.log 2>&1 || (grep -v '^.*: sorry: ' $(CHECKS_OUT)/reset/compile.log; false)
	vvp -n $(CHECKS_OUT)/reset/reset_xcheck.vvp > $(CHECKS_OUT)/reset/run.log 2>&1; status=$$?; \
	  cat $(CHECKS_OUT)/reset/run.log; \
	  test $$status -eq 0 && grep -q '^RESET CHECK PASSED' $(CHECKS_OUT)/reset/run.log

# registers that read a synchronized reset as data but are not cleared by it, on the rtl in functional mode
check-reset-rule:
	@mkdir -p $(CHECKS_OUT)/reset_rule
	python3 scripts/reset_rule.py --platform $(FLOW_HOME)/platforms/asap7 --out $(CHECKS_OUT)/reset_rule
