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

.PHONY: synth floorplan scan pdn place report ir picture stitch cts clocks clean FORCE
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
picture: $(BUILD)/report/placed.png

# STAGE INPUTS
COMMON := flow/kit.tcl Makefile
inputs_synth := flow/synth.tcl $(COMMON) design.json $(RTL)
inputs_floorplan := flow/floorplan.tcl flow/setup.tcl $(COMMON) $(BUILD)/synth/$(TOP).v
inputs_scan := flow/scan.tcl flow/setup.tcl $(COMMON) $(BUILD)/floorplan/$(TOP).odb
inputs_pdn := flow/pdn.tcl flow/setup.tcl $(COMMON) $(BUILD)/scan/$(TOP).odb
inputs_place := flow/place.tcl flow/setup.tcl $(COMMON) $(FUNC_SDC) $(BUILD)/pdn/$(TOP).odb
inputs_ir := flow/ir.tcl $(COMMON) $(FUNC_SDC) $(BUILD)/place/$(TOP).odb
inputs_stitch := flow/scan_stitch.tcl $(COMMON) $(BUILD)/place/$(TOP).odb
inputs_cts := flow/cts.tcl flow/setup.tcl $(COMMON) $(FUNC_SDC) $(BUILD)/stitch/$(TOP).odb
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
	$(OPENROAD) flow/scan_stitch.tcl > $(BUILD)/stitch/stitch.log 2>&1 \
	  || (tail -20 $(BUILD)/stitch/stitch.log; exit 1)

$(BUILD)/cts/$(TOP).odb: $(BUILD)/cts/inputs.sha
	SDC=$(FUNC_SDC) $(TIMED) $(BUILD)/cts/time.txt $(OPENROAD) flow/cts.tcl > $(BUILD)/cts/cts.log 2>&1 \
	  || (tail -20 $(BUILD)/cts/cts.log; exit 1)

$(BUILD)/cts/clocks.txt: $(BUILD)/cts/$(TOP).odb scripts/clock_report.tcl $(FUNC_SDC)
	DB=$< SDC=$(FUNC_SDC) openroad -no_init -exit scripts/clock_report.tcl > $@.new 2>&1 \
	  || (cat $@.new; exit 1)
	mv $@.new $@

$(BUILD)/report/placed.png: $(BUILD)/place/$(TOP).odb flow/picture.py
	@mkdir -p $(@D)
	DEF=$(BUILD)/place/$(TOP).def PNG=$@ klayout -zz -r flow/picture.py

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan $(BUILD)/pdn $(BUILD)/place $(BUILD)/report $(BUILD)/ir $(BUILD)/stitch $(BUILD)/cts

FORCE:

include ci.mk
