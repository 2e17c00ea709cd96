# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one failed, and the last line counts them.
CI_STEPS := ci-model ci-function ci-flow ci-flow-check ci-early ci-floorplan ci-targets ci-xcheck
SIGNOFF_CONFIG := signoff/seymouria_dpd.toml

.PHONY: ci $(CI_STEPS)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step failed"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	python3 -m pytest -q tests

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/function

ci-flow: place report

ci-flow-check: place
	@mkdir -p $(BUILD)/check
	DB=$(BUILD)/place/$(TOP).odb MODE=func SDC=$(FUNC_SDC) $(OPENROAD) flow/check.tcl > $(BUILD)/check/func.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(BUILD)/check/func.log | head -20; test $$status -eq 0
	DB=$(BUILD)/place/$(TOP).odb MODE=shift SDC=$(SHIFT_SDC) $(OPENROAD) flow/check.tcl > $(BUILD)/check/shift.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(BUILD)/check/shift.log | head -20; test $$status -eq 0

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/$(TOP).odb --out $(BUILD)/signoff/early

# The bad case moves a macro into the notch, and the check must fail on it.
ci-floorplan: place
	@mkdir -p $(BUILD)/check
	openroad -python -exit scripts/check_floorplan.py $(BUILD)/place/$(TOP).odb flow/setup.tcl flow/floorplan.tcl flow/scan_stitch.tcl
	openroad -python -exit tests/floorplan_bad_case.py $(BUILD)/place/$(TOP).odb $(BUILD)/check/floorplan_bad.odb
	! openroad -python -exit scripts/check_floorplan.py $(BUILD)/check/floorplan_bad.odb flow/setup.tcl flow/floorplan.tcl flow/scan_stitch.tcl \
	  > $(BUILD)/check/floorplan_bad.log 2>&1
	grep -q '^FAIL notch' $(BUILD)/check/floorplan_bad.log

# Starting utilization over the L and SLVT share on the placed database, and
# the same check on its two bad inputs.
ci-targets: place
	@mkdir -p $(BUILD)/check
	DB=$(BUILD)/place/$(TOP).odb OUTLINE=$(BUILD)/floorplan/outline.txt \
	  $(OPENROAD) scripts/targets.tcl > $(BUILD)/check/targets.log 2>&1; \
	  status=$$?; grep -E '^(TARGET|FAIL|ERROR)' $(BUILD)/check/targets.log; test $$status -eq 0
	bash tests/faults/targets_bad.sh $(BUILD)/place/$(TOP).odb $(BUILD)/floorplan/outline.txt

ci-xcheck:
	python3 scripts/reset_xcheck.py
	bash tests/faults/reset_xcheck_bad.sh
