TOP ?= seymouria_dpd
BUILD ?= build
FUNC_SDC ?= constraints/func.sdc

.PHONY: capture-report capture-report-faults

capture-report: $(BUILD)/views/capture_report.rst

# The SPEF is written with the LEF by the views stage.
$(BUILD)/views/$(TOP).spef: $(BUILD)/views/$(TOP).lef ;

# The document is kept only when every lane passes at both corners. After a
# miss it stays beside the target as capture_report.rst.new.
$(BUILD)/views/capture_report.rst: $(BUILD)/final/$(TOP).odb $(BUILD)/views/$(TOP).spef \
    scripts/capture_report.tcl scripts/lane_spread.tcl flow/kit.tcl $(FUNC_SDC)
	DB=$(BUILD)/final/$(TOP).odb SPEF=$(BUILD)/views/$(TOP).spef SDC=$(FUNC_SDC) OUT=$@.new \
	  openroad -no_init -exit scripts/capture_report.tcl > $(BUILD)/views/capture_report.log 2>&1; \
	  status=$$?; grep -E '^(LANE|FAIL|ERROR|CAPTURE)' $(BUILD)/views/capture_report.log; test $$status -eq 0
	mv $@.new $@

capture-report-faults: $(BUILD)/final/$(TOP).odb $(BUILD)/views/$(TOP).spef
	bash tests/faults/capture_report_bad.sh $(BUILD)/final/$(TOP).odb $(BUILD)/views/$(TOP).spef
