SHELL         := /bin/bash
SIGNOFF_CORES ?= 8
CONFIG        := signoff/mdm.toml
SIGNOFF       = signoff run $(CONFIG) -D flow=$(FLOW_OUT) -j $(SIGNOFF_CORES)

.PHONY: all bench function mutants coverage model proofs pin-names early ci signoff clean

all: place

include flow/flow.mk
include flow/views.mk
include scripts/checks.mk

# function checks on the rtl
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

# bench and mutants in one run, as ci has them
function:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/function

mutants:
	$(SIGNOFF) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) --only coverage --out build/signoff/coverage

# protocol models, outside ci
model:
	$(MAKE) -C model/murphi

# the tx reset release reaches no lane before the second rising edge, which the lane multicycles rest on
proofs:
	rm -rf build/proofs && mkdir -p build/proofs
	cp tests/cases/tx_release/* build/proofs/
	sed -i 's|\.\./\.\./\.\./rtl/|$(CURDIR)/rtl/|' build/proofs/release.sby
	cd build/proofs && sby -f release.sby > release.log 2>&1 || (tail -20 release.log; false)
	grep -E 'DONE' build/proofs/release.log

# the flow's lookup of pins by the names that another session wrote, on a small netlist with a macro bus pin and a
# register named from a generate block, and with a name that is in no netlist
pin-names:
	rm -rf build/pin_names && mkdir -p build/pin_names
	PIN_NAMES_OUT=build/pin_names $(OPENROAD) tests/cases/pin_names/check.tcl > build/pin_names/check.log 2>&1 || (tail -20 build/pin_names/check.log; false)
	grep -E '^(found|stopped|FAIL)' build/pin_names/check.log
	grep -q '^PIN NAMES PASSED' build/pin_names/check.log

# constraints and taps on the placed and stitched database
early: $(FLOW_OUT)/4_scan.odb
	$(SIGNOFF) --early $(FLOW_OUT)/4_scan.odb --out build/signoff/early

ci: function coverage proofs pin-names check-reset-rule place check-floorplan early

# every result from the committed files, the own checks on the routed layout and the whole sign-off run, whose
# figures go to runs/signoff.csv.
# every part runs even when an earlier one fails, and the target fails if any did
signoff: gds
	@mkdir -p build/signoff
	status=0; \
	for check in check-reset-rule check-scan check-clocks check-reset check-views; do \
	  $(MAKE) --no-print-directory $$check 2>&1 | tee build/signoff/$$check.log; \
	  test $${PIPESTATUS[0]} -eq 0 || status=1; \
	done; \
	$(SIGNOFF) --record --out build/signoff/mdm 2>&1 | tee build/signoff/signoff.log; \
	grep -q '^SIGNOFF \(PASS\|OPEN\)' build/signoff/signoff.log || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff
