# Batken-RUDP

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

OPENROAD := openroad -exit -threads 8
YOSYS := yosys -c

# Flow

FLOW ?= build/flow
export FLOW_BUILD := $(FLOW)
SUMS := $(FLOW)/sums
LOGS := $(FLOW)/logs
RTL := rtl/rudp_pkg.sv $(filter-out rtl/rudp_pkg.sv,$(sort $(wildcard rtl/*.sv)))

SYNTH_INPUTS := $(RTL) flow/settings.tcl flow/synth.tcl
FLOORPLAN_INPUTS := $(FLOW)/1_synth.v flow/settings.tcl flow/floorplan.tcl flow/pins.tcl
PDN_INPUTS := $(FLOW)/2_floorplan.odb flow/settings.tcl flow/pdn.tcl
PLACE_INPUTS := $(FLOW)/3_pdn.odb flow/settings.tcl flow/place.tcl constraints/rudp_func.sdc
CHECK_INPUTS := $(FLOW)/4_place.odb $(FLOW)/2_floorplan.odb flow/settings.tcl flow/check_floorplan.tcl

.PHONY: synth floorplan pdn place check-floorplan check-floorplan-fault ci-flow clean FORCE
.PHONY: cases model-test bench xcheck early ci picture

synth: $(FLOW)/1_synth.v
floorplan: $(FLOW)/2_floorplan.odb
pdn: $(FLOW)/3_pdn.odb
place: $(FLOW)/4_place.odb

ci-flow: check-floorplan check-floorplan-fault

# Sum each stage's inputs; the sum file is rewritten only when their content changes,
# so a stage runs again on a changed input and not on a newer date alone
define sum
	@mkdir -p $(@D) $(LOGS)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SUMS)/synth.sum: FORCE
	$(call sum,$(SYNTH_INPUTS))

$(SUMS)/floorplan.sum: $(FLOW)/1_synth.v FORCE
	$(call sum,$(FLOORPLAN_INPUTS))

$(SUMS)/pdn.sum: $(FLOW)/2_floorplan.odb FORCE
	$(call sum,$(PDN_INPUTS))

$(SUMS)/place.sum: $(FLOW)/3_pdn.odb FORCE
	$(call sum,$(PLACE_INPUTS))

$(SUMS)/check.sum: $(FLOW)/4_place.odb FORCE
	$(call sum,$(CHECK_INPUTS))

$(FLOW)/1_synth.v: $(SUMS)/synth.sum
	$(YOSYS) flow/synth.tcl 2>&1 | tee $(LOGS)/1_synth.log

$(FLOW)/2_floorplan.odb: $(SUMS)/floorplan.sum
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

$(FLOW)/3_pdn.odb: $(SUMS)/pdn.sum
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log

$(FLOW)/4_place.odb: $(SUMS)/place.sum
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/4_place.log

check-floorplan: $(SUMS)/check.sum
	$(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# The check must fail on a page turned out of its planned orientation
check-floorplan-fault: $(SUMS)/check.sum
	@echo "check on a rotated page, expected to fail"
	! CHECK_FAULT=rotated_page $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan_fault.log
	grep -q '^FAIL orientation' $(LOGS)/check_floorplan_fault.log

clean:
	rm -rf $(FLOW)

# Tests

SIGNOFF_OUT := build/signoff

cases:
	python3 model/make_cases.py

model-test:
	python3 -m unittest -v model/test_model.py

bench:
	signoff run signoff/rudp.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/ci-bench -j 8

xcheck:
	tb/run_xcheck.sh
	@echo "four-state check without a core reset, expected to fail"
	! XCHECK_FAULT=no_reset tb/run_xcheck.sh > build/xcheck_fault.log 2>&1
	grep -q '^FAIL' build/xcheck_fault.log

early: $(FLOW)/4_place.odb
	signoff run signoff/rudp.toml --early $(FLOW)/4_place.odb --out $(SIGNOFF_OUT)/ci-early

ci:
	tests/run_ci.sh

# Layout picture of the placed design

PICTURE_DB ?= $(FLOW)/4_place.odb
PICTURE ?= $(FLOW)/reports/place.png

picture: $(PICTURE_DB)
	PICTURE_DB=$(PICTURE_DB) PICTURE_OUT=$(FLOW)/reports/picture.txt $(OPENROAD) flow/picture.tcl
	python3 flow/picture.py $(FLOW)/reports/picture.txt $(PICTURE) 900
