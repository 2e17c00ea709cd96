TOP := seymouria_dpd
BUILD := build
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
ifeq ($(strip $(RTL)),)
RTL := $(wildcard rtl/*.sv)
endif

OPENROAD := openroad -no_init -exit
TIMED := /usr/bin/time -v -o
export BUILD

.PHONY: synth floorplan scan pdn place report ir picture stitch cts clocks shift_hold groute droute eco final gds views routed-picture layout-picture \
  signoff signoff-scripts targets scan-shift gate-scan-shift hold-classes shift-power capture-burst crossing-delays clean FORCE
.SECONDEXPANSION:

synth: $(BUILD)/synth/$(TOP).v
floorplan: $(BUILD)/floorplan/$(TOP).odb
scan: $(BUILD)/scan/$(TOP).odb
pdn: $(BUILD)/pdn/$(TOP).odb
place: $(BUILD)/place/$(TOP).odb
report: $(BUILD)/report/func.txt $(BUILD)/report/shift.txt
ir: $(BUILD)/ir/ir.txt
stitch: $(BUILD)/stitch/$(TOP).odb
cts: $(BUILD)/cts/$(TOP).odb
clocks: $(BUILD)/cts/clocks.txt
shift_hold: $(BUILD)/shift_hold/$(TOP).odb
groute: $(BUILD)/groute/$(TOP).odb
droute: $(BUILD)/droute/$(TOP).odb
eco: $(BUILD)/eco/$(TOP).odb
final: $(BUILD)/final/$(TOP).odb
gds: $(BUILD)/final/$(TOP).gds
views: $(BUILD)/views/$(TOP).lef
picture: $(BUILD)/report/placed.png
routed-picture: $(BUILD)/final/routed.png
layout-picture: $(BUILD)/final/layout.png

# STAGE INPUTS
# The Makefile itself is left out, so that a new stage or target reruns
# nothing that exists. A stage's recipe change goes into its script.
COMMON := flow/kit.tcl
inputs_synth := flow/synth.tcl $(COMMON) design.json $(RTL)
inputs_floorplan := flow/floorplan.tcl flow/setup.tcl $(COMMON) $(BUILD)/synth/$(TOP).v
inputs_scan := flow/scan.tcl flow/setup.tcl $(COMMON) $(BUILD)/floorplan/$(TOP).odb
inputs_pdn := flow/pdn.tcl flow/setup.tcl $(COMMON) $(BUILD)/scan/$(TOP).odb
inputs_place := flow/place.tcl flow/setup.tcl $(COMMON) $(FUNC_SDC) $(BUILD)/pdn/$(TOP).odb
inputs_ir := flow/ir.tcl $(COMMON) $(FUNC_SDC) $(BUILD)/place/$(TOP).odb
inputs_stitch := flow/scan_stitch.tcl flow/setup.tcl $(COMMON) $(FUNC_SDC) $(BUILD)/place/$(TOP).odb
inputs_cts := flow/cts.tcl flow/scan_order.tcl flow/hold.tcl flow/setup.tcl $(COMMON) $(FUNC_SDC) $(BUILD)/stitch/$(TOP).odb
inputs_shift_hold := flow/shift_hold.tcl flow/hold.tcl flow/func_guard.tcl flow/setup.tcl $(COMMON) $(SHIFT_SDC) $(FUNC_SDC) $(BUILD)/cts/$(TOP).odb
inputs_groute := flow/groute.tcl flow/hold.tcl flow/setup.tcl $(COMMON) $(FUNC_SDC) $(BUILD)/shift_hold/$(TOP).odb
inputs_droute := flow/droute.tcl flow/setup.tcl $(COMMON) $(BUILD)/groute/$(TOP).odb
inputs_eco := flow/eco.tcl flow/lane_walk.tcl flow/hold.tcl flow/func_guard.tcl flow/eco_check.tcl flow/spef.tcl flow/extract.tcl flow/setup.tcl $(COMMON) $(FUNC_SDC) $(SHIFT_SDC) $(BUILD)/droute/$(TOP).odb
inputs_final := flow/final.tcl flow/lane_walk.tcl flow/setup.tcl $(COMMON) $(BUILD)/eco/$(TOP).odb
inputs_views := flow/views.tcl flow/model_wrapper.tcl flow/lef_outline.py flow/lib_arcs.py flow/extract.tcl flow/setup.tcl $(COMMON) $(FUNC_SDC) $(SHIFT_SDC) $(BUILD)/final/$(TOP).odb
inputs_report := flow/report.tcl flow/setup.tcl $(COMMON) $(FUNC_SDC) $(SHIFT_SDC) $(BUILD)/place/$(TOP).odb

# CONTENT STAMPS
# Each stage depends on a hash of its inputs' contents. The stamp is rewritten
# only when the hash changes, so a touched but unchanged file reruns nothing.
$(BUILD)/%/inputs.sha: $$(inputs_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(inputs_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# STAGES
$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha
	RTL_FILES="$(RTL)" yosys -c flow/synth.tcl > $(BUILD)/synth/synth.log 2>&1 \
	  || (tail -20 $(BUILD)/synth/synth.log; exit 1)

$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/floorplan/inputs.sha
	$(OPENROAD) flow/floorplan.tcl > $(BUILD)/floorplan/floorplan.log 2>&1 \
	  || (tail -20 $(BUILD)/floorplan/floorplan.log; exit 1)

$(BUILD)/scan/$(TOP).odb: $(BUILD)/scan/inputs.sha
	$(OPENROAD) flow/scan.tcl > $(BUILD)/scan/scan.log 2>&1 \
	  || (tail -20 $(BUILD)/scan/scan.log; exit 1)

$(BUILD)/pdn/$(TOP).odb: $(BUILD)/pdn/inputs.sha
	$(OPENROAD) flow/pdn.tcl > $(BUILD)/pdn/pdn.log 2>&1 \
	  || (tail -20 $(BUILD)/pdn/pdn.log; exit 1)

$(BUILD)/place/$(TOP).odb: $(BUILD)/place/inputs.sha
	SDC=$(FUNC_SDC) $(TIMED) $(BUILD)/place/time.txt $(OPENROAD) flow/place.tcl > $(BUILD)/place/place.log 2>&1 \
	  || (tail -20 $(BUILD)/place/place.log; exit 1)

$(BUILD)/report/func.txt $(BUILD)/report/shift.txt &: $(BUILD)/report/inputs.sha
	MODE=func SDC=$(FUNC_SDC) $(OPENROAD) flow/report.tcl > $(BUILD)/report/func.log 2>&1 \
	  || (tail -20 $(BUILD)/report/func.log; exit 1)
	MODE=shift SDC=$(SHIFT_SDC) $(OPENROAD) flow/report.tcl > $(BUILD)/report/shift.log 2>&1 \
	  || (tail -20 $(BUILD)/report/shift.log; exit 1)

$(BUILD)/ir/ir.txt: $(BUILD)/ir/inputs.sha
	SDC=$(FUNC_SDC) $(OPENROAD) flow/ir.tcl > $(BUILD)/ir/ir.log 2>&1 \
	  || (tail -20 $(BUILD)/ir/ir.log; exit 1)

$(BUILD)/stitch/$(TOP).odb: $(BUILD)/stitch/inputs.sha
	SDC=$(FUNC_SDC) $(OPENROAD) flow/scan_stitch.tcl > $(BUILD)/stitch/stitch.log 2>&1 \
	  || (tail -20 $(BUILD)/stitch/stitch.log; exit 1)

$(BUILD)/cts/$(TOP).odb: $(BUILD)/cts/inputs.sha
	SDC=$(FUNC_SDC) $(TIMED) $(BUILD)/cts/time.txt $(OPENROAD) flow/cts.tcl > $(BUILD)/cts/cts.log 2>&1 \
	  || (tail -20 $(BUILD)/cts/cts.log; exit 1)

$(BUILD)/shift_hold/$(TOP).odb: $(BUILD)/shift_hold/inputs.sha
	SHIFT_SDC=$(SHIFT_SDC) FUNC_SDC=$(FUNC_SDC) $(OPENROAD) flow/shift_hold.tcl > $(BUILD)/shift_hold/shift_hold.log 2>&1 \
	  || (tail -20 $(BUILD)/shift_hold/shift_hold.log; exit 1)

$(BUILD)/groute/$(TOP).odb: $(BUILD)/groute/inputs.sha
	SDC=$(FUNC_SDC) $(TIMED) $(BUILD)/groute/time.txt $(OPENROAD) flow/groute.tcl > $(BUILD)/groute/groute.log 2>&1 \
	  || (tail -20 $(BUILD)/groute/groute.log; exit 1)

$(BUILD)/droute/$(TOP).odb: $(BUILD)/droute/inputs.sha
	$(TIMED) $(BUILD)/droute/time.txt $(OPENROAD) flow/droute.tcl > $(BUILD)/droute/droute.log 2>&1 \
	  || (tail -20 $(BUILD)/droute/droute.log; exit 1)

# Two rounds on the routed database: func (setup and hold), then shift (hold),
# and a func timing of the final parasitics that the stage must pass.
$(BUILD)/eco/$(TOP).odb: $(BUILD)/eco/inputs.sha
	MODE=func SDC=$(FUNC_SDC) FUNC_SDC=$(FUNC_SDC) IN=$(BUILD)/droute/$(TOP).odb OUT=$(BUILD)/eco/func.odb \
	  $(TIMED) $(BUILD)/eco/func_time.txt $(OPENROAD) flow/eco.tcl > $(BUILD)/eco/func.log 2>&1 \
	  || (tail -20 $(BUILD)/eco/func.log; exit 1)
	MODE=shift SDC=$(SHIFT_SDC) FUNC_SDC=$(FUNC_SDC) IN=$(BUILD)/eco/func.odb OUT=$(BUILD)/eco/shift.odb \
	  $(TIMED) $(BUILD)/eco/shift_time.txt $(OPENROAD) flow/eco.tcl > $(BUILD)/eco/shift.log 2>&1 \
	  || (tail -20 $(BUILD)/eco/shift.log; exit 1)
	MODE=setup SDC=$(FUNC_SDC) FUNC_SDC=$(FUNC_SDC) IN=$(BUILD)/eco/shift.odb OUT=$(BUILD)/eco/setup.odb \
	  $(TIMED) $(BUILD)/eco/setup_time.txt $(OPENROAD) flow/eco.tcl > $(BUILD)/eco/setup.log 2>&1 \
	  || (tail -20 $(BUILD)/eco/setup.log; exit 1)
	DB=$(BUILD)/eco/setup.odb SPEF=$(BUILD)/eco/setup.spef SDC=$(FUNC_SDC) \
	  $(OPENROAD) flow/eco_check.tcl > $(BUILD)/eco/check.log 2>&1; \
	  status=$$?; grep -E '^(ECO CHECK|FAIL|ERROR)' $(BUILD)/eco/check.log; test $$status -eq 0
	mv $(BUILD)/eco/setup.odb $@

$(BUILD)/final/$(TOP).odb: $(BUILD)/final/inputs.sha
	$(OPENROAD) flow/final.tcl > $(BUILD)/final/final.log 2>&1 \
	  || (tail -20 $(BUILD)/final/final.log; exit 1)

$(BUILD)/final/$(TOP).gds: $(BUILD)/final/$(TOP).odb flow/gds.py
	DEF=$(BUILD)/final/$(TOP).def GDS=$(BUILD)/final/$(TOP).new.gds klayout -zz -r flow/gds.py > $(BUILD)/final/gds.log 2>&1 \
	  || (grep -v Warning $(BUILD)/final/gds.log | tail -20; exit 1)
	mv $(BUILD)/final/$(TOP).new.gds $@

$(BUILD)/views/$(TOP).lef: $(BUILD)/views/inputs.sha
	$(OPENROAD) flow/views.tcl > $(BUILD)/views/views.log 2>&1 \
	  || (tail -20 $(BUILD)/views/views.log; exit 1)

$(BUILD)/cts/clocks.txt: $(BUILD)/cts/$(TOP).odb scripts/clock_report.tcl $(FUNC_SDC)
	DB=$< SDC=$(FUNC_SDC) openroad -no_init -exit scripts/clock_report.tcl > $@.new 2>&1 \
	  || (cat $@.new; exit 1)
	mv $@.new $@

$(BUILD)/final/routed.png: $(BUILD)/final/$(TOP).gds flow/picture.py
	GDS=$< PNG=$@ klayout -zz -r flow/picture.py

# The final stage writes the DEF beside the database.
$(BUILD)/final/layout.png: $(BUILD)/final/$(TOP).odb flow/layout_picture.py
	DEF=$(BUILD)/final/$(TOP).def PNG=$@ klayout -zz -r flow/layout_picture.py

$(BUILD)/report/placed.png: $(BUILD)/place/$(TOP).odb flow/picture.py
	@mkdir -p $(@D)
	DEF=$(BUILD)/place/$(TOP).def PNG=$@ klayout -zz -r flow/picture.py

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan $(BUILD)/pdn $(BUILD)/place $(BUILD)/report $(BUILD)/ir $(BUILD)/stitch $(BUILD)/cts \
	  $(BUILD)/shift_hold $(BUILD)/groute $(BUILD)/droute $(BUILD)/eco $(BUILD)/final $(BUILD)/views

FORCE:

include ci.mk
include capture.mk
include views.mk

# SIGN-OFF
# make signoff builds to GDS and the hand-off views, runs the project's own
# checks and then the whole sign-off run. Each step runs even when an earlier
# one failed; the last line counts them, and any failure fails the target.
SIGNOFF_STEPS := signoff-clocks capture-report check-views signoff-targets signoff-scan-shift signoff-xcheck signoff-faults signoff-run

.PHONY: $(SIGNOFF_STEPS)

signoff: gds views routed-picture layout-picture
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "signoff: $$step failed"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Clock insertion, skew and the per-lane capture report at SS and FF, on the
# routed database with the extracted parasitics of the hand-off views.
signoff-clocks: $(BUILD)/final/$(TOP).odb $(BUILD)/views/$(TOP).lef
	DB=$(BUILD)/final/$(TOP).odb SPEF=$(BUILD)/views/$(TOP).spef SDC=$(FUNC_SDC) \
	  openroad -no_init -exit scripts/clock_report.tcl > $(BUILD)/final/clocks.txt 2>&1; \
	  status=$$?; cat $(BUILD)/final/clocks.txt; test $$status -eq 0

signoff-targets: $(BUILD)/final/$(TOP).odb
	DB=$(BUILD)/final/$(TOP).odb OUTLINE=$(BUILD)/floorplan/outline.txt \
	  openroad -no_init -exit scripts/targets.tcl > $(BUILD)/final/targets.txt 2>&1; \
	  status=$$?; grep -E '^(TARGET|FAIL|ERROR)' $(BUILD)/final/targets.txt; test $$status -eq 0

# Shift-mode power, an estimate on assumed activity (see the script).
shift-power: $(BUILD)/final/$(TOP).odb $(BUILD)/views/$(TOP).lef
	DB=$(BUILD)/final/$(TOP).odb SPEF=$(BUILD)/views/$(TOP).spef \
	  openroad -no_init -exit scripts/shift_power.tcl > $(BUILD)/final/shift_power.txt 2>&1; \
	  status=$$?; grep -E '^(SHIFT POWER|FAIL|Error)' $(BUILD)/final/shift_power.txt; test $$status -eq 0

signoff-scan-shift: $(BUILD)/final/$(TOP).odb
	python3 scripts/scan_shift.py $(BUILD)/final/$(TOP).v $(BUILD)/cts/scan_chains.txt \
	  --work $(BUILD)/scan_shift_final

# The chains as the clock tree stage orders them, on the shift-hold netlist.
gate-scan-shift: $(BUILD)/shift_hold/$(TOP).odb
	python3 scripts/scan_shift.py $(BUILD)/shift_hold/$(TOP).v $(BUILD)/cts/scan_chains.txt \
	  --work $(BUILD)/scan_shift_gate

# GATE BEFORE ROUTING
# The clock tree against the one of a release 1.0 build (REFERENCE names its
# build folder), the new chains in the scan shift simulation of the
# shift-hold netlist, and the hold cells by class so far.
REFERENCE ?=
.PHONY: gate
gate: gate-scan-shift
	@test -n "$(REFERENCE)" || { echo "gate: REFERENCE names no release 1.0 build"; exit 1; }
	DB_A=$(REFERENCE)/cts/$(TOP).odb DB_B=$(BUILD)/cts/$(TOP).odb \
	  $(OPENROAD) scripts/compare_tree.tcl > $(BUILD)/shift_hold/compare_tree.log 2>&1; \
	  status=$$?; grep -E '^(COMPARE|DIFF|ERROR)' $(BUILD)/shift_hold/compare_tree.log | head -20; test $$status -eq 0
	DB=$(BUILD)/shift_hold/$(TOP).odb STAGES="cts=$(BUILD)/cts/$(TOP).odb" LAST=shift_hold \
	  $(OPENROAD) scripts/hold_classes.tcl > $(BUILD)/shift_hold/hold_classes.txt 2>&1; \
	  status=$$?; grep -E '^(HOLD|CLASS|CELL|ERROR)' $(BUILD)/shift_hold/hold_classes.txt; test $$status -eq 0

# Hold cells of the routed layout by class, stage and cell.
hold-classes: $(BUILD)/final/$(TOP).odb
	DB=$(BUILD)/final/$(TOP).odb LAST=eco_setup \
	  STAGES="cts=$(BUILD)/cts/$(TOP).odb shift_hold=$(BUILD)/shift_hold/$(TOP).odb groute=$(BUILD)/groute/$(TOP).odb eco_func=$(BUILD)/eco/func.odb eco_shift=$(BUILD)/eco/shift.odb" \
	  $(OPENROAD) scripts/hold_classes.tcl > $(BUILD)/final/hold_classes.txt 2>&1; \
	  status=$$?; grep -E '^(HOLD|CLASS|CELL|ERROR)' $(BUILD)/final/hold_classes.txt; test $$status -eq 0

signoff-xcheck:
	python3 scripts/reset_xcheck.py

# Burst sweep of the capture unit, the source of the burst figure of the
# interface specification (Capture lanes); outside make signoff and CI. The
# second sweep delays the synchronizer inputs by route-11's crossing delays
# at SS (crossing-delays), rounded up; the bad input must fail.
capture-burst:
	mkdir -p $(BUILD)/capture_burst
	python3 scripts/capture_burst.py $(BUILD)/capture_burst/capture_burst_rtl.rst
	python3 scripts/capture_burst.py $(BUILD)/capture_burst/capture_burst_delays.rst --write-ns 0.25 --read-ns 0.13
	python3 scripts/capture_burst.py $(BUILD)/capture_burst/capture_burst_avg3.rst --avg 3 --after 3000 --steps 48
	! python3 scripts/capture_burst.py $(BUILD)/capture_burst/bad.rst --steps 2 --bad

# Data delays into the pointer synchronizers of the routed layout, per corner.
crossing-delays: $(BUILD)/final/$(TOP).odb $(BUILD)/views/$(TOP).spef
	for corner in ss ff; do \
	  CORNER=$$corner $(OPENROAD) scripts/crossing_delays.tcl > $(BUILD)/final/crossing_delays_$$corner.txt 2>&1; \
	  status=$$?; grep -E '^(CROSSING|ROUND|FAIL|ERROR)' $(BUILD)/final/crossing_delays_$$corner.txt; \
	  test $$status -eq 0 || exit 1; \
	done

# Each project check must fail on its bad inputs.
signoff-faults: $(BUILD)/final/$(TOP).odb
	bash tests/faults/reset_xcheck_bad.sh
	bash tests/faults/targets_bad.sh $(BUILD)/final/$(TOP).odb $(BUILD)/floorplan/outline.txt
	bash tests/faults/clock_report_bad.sh $(BUILD)/final/$(TOP).odb
	bash tests/faults/final_lanes_bad.sh $(BUILD)/final/$(TOP).odb
	bash tests/faults/eco_check_bad.sh $(BUILD)/final/$(TOP).odb $(BUILD)/views/$(TOP).spef
	bash tests/faults/compare_tree_bad.sh $(BUILD)/cts/$(TOP).odb
	python3 tests/faults/scan_shift_bad.py $(BUILD)/final/$(TOP).v $(BUILD)/cts/scan_chains.txt
	bash tests/faults/capture_report_bad.sh $(BUILD)/final/$(TOP).odb $(BUILD)/views/$(TOP).spef
	bash tests/faults/check_lef_bad.sh $(BUILD)/views/$(TOP).lef $(BUILD)/final/$(TOP).odb
	bash tests/faults/timing_model_bad.sh $(BUILD)/views $(BUILD)/final/$(TOP).odb
	bash tests/faults/port_slew_bad.sh $(BUILD)/views/model_work/flat_ss.txt

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run.
signoff-run: $(BUILD)/final/$(TOP).gds
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full
