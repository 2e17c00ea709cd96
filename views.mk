# HAND-OFF VIEW CHECKS
TOP ?= seymouria_dpd
BUILD ?= build
VIEWS := $(BUILD)/views
HANDOFF := handoff
RUN ?=
HANDOFF_VIEWS := $(TOP).lef $(TOP)_ss.lib $(TOP)_ss_early.lib $(TOP)_ff.lib $(TOP)_ff_early.lib $(TOP).func.sdc $(TOP).shift.sdc capture_report.rst

.PHONY: check-views check-views-faults handoff model-load

# Both checks run even when the first fails.
check-views: $(VIEWS)/$(TOP).lef
	@status=0; \
	openroad -python -exit scripts/check_lef.py $(VIEWS)/$(TOP).lef $(BUILD)/final/$(TOP).odb \
	  > $(VIEWS)/check_lef.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL)' $(VIEWS)/check_lef.log || { tail -5 $(VIEWS)/check_lef.log; status=1; }; \
	VIEWS=$(VIEWS) DB=$(BUILD)/final/$(TOP).odb openroad -no_init -exit scripts/check_timing_model.tcl \
	  > $(VIEWS)/check_timing_model.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|NOTE)' $(VIEWS)/check_timing_model.log || { tail -5 $(VIEWS)/check_timing_model.log; status=1; }; \
	python3 scripts/port_slew.py $(VIEWS)/model_work/flat_ss.txt || status=1; \
	test $$status -eq 0

# The models against the flat block with 2 fF and with 30 fF on every
# output (a study of the model away from the 10 fF that it is matched at;
# the differences are printed, not judged).
MODEL_LOADS ?= 2 30
model-load: $(VIEWS)/$(TOP).lef
	@status=0; \
	for load in $(MODEL_LOADS); do \
	  LOAD=$$load VIEWS=$(VIEWS) DB=$(BUILD)/final/$(TOP).odb openroad -no_init -exit scripts/check_timing_model.tcl \
	    > $(VIEWS)/model_load_$$load.log 2>&1 || status=1; \
	  grep -E '^(FAIL|NOTE load)' $(VIEWS)/model_load_$$load.log || status=1; \
	  ! grep -q '^FAIL' $(VIEWS)/model_load_$$load.log || status=1; \
	done; \
	test $$status -eq 0

check-views-faults: $(VIEWS)/$(TOP).lef
	bash tests/faults/check_lef_bad.sh $(VIEWS)/$(TOP).lef $(BUILD)/final/$(TOP).odb
	bash tests/faults/timing_model_bad.sh $(VIEWS) $(BUILD)/final/$(TOP).odb

# The small text views are committed under handoff/. The large ones stay in
# the build and are listed in the manifest with their sizes and counts.
handoff: $(VIEWS)/$(TOP).lef $(BUILD)/final/$(TOP).gds
	@for view in $(HANDOFF_VIEWS); do \
	  test -f $(VIEWS)/$$view || { echo "handoff: $(VIEWS)/$$view is missing"; exit 1; }; \
	done
	mkdir -p $(HANDOFF)
	cp $(addprefix $(VIEWS)/,$(HANDOFF_VIEWS)) $(HANDOFF)/
	python3 scripts/handoff_manifest.py "$(RUN)" $(BUILD)/final/$(TOP).gds $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).spef \
	  > $(HANDOFF)/MANIFEST.rst.new
	mv $(HANDOFF)/MANIFEST.rst.new $(HANDOFF)/MANIFEST.rst
	@cat $(HANDOFF)/MANIFEST.rst
