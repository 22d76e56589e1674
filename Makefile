# Batken-RUDP

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

OPENROAD := openroad -exit -threads 8
STA := sta -no_splash -exit
YOSYS := yosys -c

# Flow

FLOW ?= build/flow
export FLOW_BUILD := $(FLOW)
SUMS := $(FLOW)/sums
LOGS := $(FLOW)/logs
VIEWS := $(FLOW)/views
VIEW_CORNERS := SS TT FF
VIEW_FILES := $(VIEWS)/rudp.lef $(VIEWS)/rudp.v $(VIEWS)/rudp_pg.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/rudp_$(corner).lib $(VIEWS)/rudp_$(corner).sdc $(VIEWS)/rudp_$(corner).spef.gz)
RTL := rtl/rudp_pkg.sv $(filter-out rtl/rudp_pkg.sv,$(sort $(wildcard rtl/*.sv)))

SYNTH_INPUTS := $(RTL) flow/settings.tcl flow/synth.tcl
FLOORPLAN_INPUTS := $(FLOW)/1_synth.v flow/settings.tcl flow/floorplan.tcl flow/pins.tcl
PDN_INPUTS := $(FLOW)/2_floorplan.odb flow/settings.tcl flow/pdn.tcl
PLACE_INPUTS := $(FLOW)/3_pdn.odb flow/settings.tcl flow/place.tcl flow/scan.tcl constraints/rudp_func.sdc
CTS_INPUTS := $(FLOW)/4_place.odb flow/settings.tcl flow/cts.tcl flow/scan.tcl flow/clock_report.tcl constraints/rudp_func.sdc
GRT_INPUTS := $(FLOW)/5_cts.odb flow/settings.tcl flow/grt.tcl flow/clock_report.tcl constraints/rudp_func.sdc
ROUTE_INPUTS := $(FLOW)/5_grt.odb flow/settings.tcl flow/route.tcl flow/route_check.tcl constraints/rudp_func.sdc
ECO_INPUTS := $(FLOW)/6_route.odb flow/settings.tcl flow/eco_rounds.sh flow/eco_extract.tcl flow/eco.tcl flow/route_check.tcl \
  constraints/rudp_func.sdc
FINAL_INPUTS := $(FLOW)/6_eco.odb flow/settings.tcl flow/final.tcl flow/clock_report.tcl constraints/rudp_func.sdc
GDS_INPUTS := $(FLOW)/6_final.def flow/gds.py
CHECK_INPUTS := $(FLOW)/4_place.odb $(FLOW)/2_floorplan.odb flow/settings.tcl flow/check_floorplan.tcl
VIEWS_INPUTS := $(FLOW)/6_final.odb $(FLOW)/6_final.spef flow/settings.tcl flow/views.tcl flow/views_timing.tcl \
  constraints/rudp_func.sdc
READBACK_INPUTS := $(VIEW_FILES) flow/settings.tcl flow/views_check.tcl flow/views_check_lib.tcl

.PHONY: synth floorplan pdn place cts grt route eco final gds views views-fault
.PHONY: check-floorplan check-floorplan-fault ci-flow clean FORCE
.PHONY: cases repetition-table model-test bench xcheck early ci picture signoff scan-sim scan-sim-fault
.PHONY: latency latency-fault macro-record hold-count

synth: $(FLOW)/1_synth.v
floorplan: $(FLOW)/2_floorplan.odb
pdn: $(FLOW)/3_pdn.odb
place: $(FLOW)/4_place.odb
cts: $(FLOW)/5_cts.odb
grt: $(FLOW)/5_grt.odb
route: $(FLOW)/6_route.odb
eco: $(FLOW)/6_eco.odb
final: $(FLOW)/6_final.odb
gds: $(FLOW)/6_final.gds
views: $(VIEWS)/readback.txt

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

$(SUMS)/cts.sum: $(FLOW)/4_place.odb FORCE
	$(call sum,$(CTS_INPUTS))

$(SUMS)/grt.sum: $(FLOW)/5_cts.odb FORCE
	$(call sum,$(GRT_INPUTS))

$(SUMS)/route.sum: $(FLOW)/5_grt.odb FORCE
	$(call sum,$(ROUTE_INPUTS))

$(SUMS)/eco.sum: $(FLOW)/6_route.odb FORCE
	$(call sum,$(ECO_INPUTS))

$(SUMS)/final.sum: $(FLOW)/6_eco.odb FORCE
	$(call sum,$(FINAL_INPUTS))

$(SUMS)/gds.sum: $(FLOW)/6_final.odb FORCE
	$(call sum,$(GDS_INPUTS))

$(SUMS)/views.sum: $(FLOW)/6_final.odb FORCE
	$(call sum,$(VIEWS_INPUTS))

$(SUMS)/readback.sum: $(VIEW_FILES) FORCE
	$(call sum,$(READBACK_INPUTS))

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

$(FLOW)/5_cts.odb: $(SUMS)/cts.sum
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/5_cts.log

$(FLOW)/5_grt.odb: $(SUMS)/grt.sum
	$(OPENROAD) flow/grt.tcl 2>&1 | tee $(LOGS)/5_grt.log

$(FLOW)/6_route.odb: $(SUMS)/route.sum
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/6_route.log

# Repair on the extracted routed design, in rounds
# A round that routes cells again writes 6_eco_N.odb, which the next round
# reads on its own extraction; a round that meets timing writes 6_eco.odb.
# A round whose router loses a pin's access point runs again (review row X21).
$(FLOW)/6_eco.odb: $(SUMS)/eco.sum
	FLOW=$(FLOW) OPENROAD="$(OPENROAD)" flow/eco_rounds.sh
	test -f $@

$(FLOW)/6_final.odb $(FLOW)/6_final.def $(FLOW)/6_final.v &: $(SUMS)/final.sum
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/6_final.log

$(FLOW)/6_final.gds: $(SUMS)/gds.sum
	klayout -zz -rd in_def=$(FLOW)/6_final.def -rd out_gds=$@ -r flow/gds.py 2>&1 | tee $(LOGS)/6_gds.log

# Write the abstract and netlists, then the timing views one corner a session
$(VIEW_FILES) &: $(SUMS)/views.sum
	$(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views.log
	for corner in $(VIEW_CORNERS); do \
	  VIEWS_CORNER=$$corner $(OPENROAD) flow/views_timing.tcl 2>&1 | tee $(LOGS)/views_$$corner.log; \
	done

# Read every view back
$(VIEWS)/readback.txt: $(SUMS)/readback.sum
	for check in abstract netlist pg; do \
	  VIEWS_CHECK=$$check $(OPENROAD) flow/views_check.tcl 2>&1 | tee $(LOGS)/views_check_$$check.log; \
	done
	for corner in $(VIEW_CORNERS); do \
	  VIEWS_CORNER=$$corner $(STA) flow/views_check_lib.tcl 2>&1 | tee $(LOGS)/views_check_$$corner.log; \
	done
	grep -hE '^(west|south|VDD|VSS|obstructions|abstract|rudp[a-z_.]*|SS|TT|FF):? ' \
	  $(foreach check,abstract netlist pg $(VIEW_CORNERS),$(LOGS)/views_check_$(check).log) > $@

# The read-back must fail on a timing model cut in half, on the model of
# another corner, on the model as the command writes it, with its supplies
# as signal pins, and on the abstract as the command writes it, with its
# obstructions on every layer. The timing view must stop when its mean clock
# arrival is taken from the late arrivals alone.
views-fault: $(VIEWS)/readback.txt
	@echo "read-back of a truncated timing model, expected to fail"
	mkdir -p $(FLOW)/views_fault
	head -n $$(( $$(wc -l < $(VIEWS)/rudp_SS.lib) / 2 )) $(VIEWS)/rudp_SS.lib > $(FLOW)/views_fault/rudp_SS.lib
	! VIEWS_CORNER=SS VIEWS_LIB=$(FLOW)/views_fault/rudp_SS.lib $(STA) flow/views_check_lib.tcl \
	  > $(LOGS)/views_fault_truncated.log 2>&1
	grep -q 'syntax error' $(LOGS)/views_fault_truncated.log
	@echo "read-back of the FF model against the SS layout, expected to fail"
	! VIEWS_CORNER=SS VIEWS_LIB=$(VIEWS)/rudp_FF.lib $(STA) flow/views_check_lib.tcl \
	  > $(LOGS)/views_fault_corner.log 2>&1
	grep -q 'differ from the layout' $(LOGS)/views_fault_corner.log
	@echo "read-back of the unedited SS model, expected to fail"
	! VIEWS_CORNER=SS VIEWS_LIB=$(VIEWS)/check/rudp_SS_raw.lib $(STA) flow/views_check_lib.tcl \
	  > $(LOGS)/views_fault_supplies.log 2>&1
	grep -q 'VDD is a signal pin' $(LOGS)/views_fault_supplies.log
	@echo "read-back of the unfiltered abstract, expected to fail"
	! VIEWS_CHECK=abstract VIEWS_LEF=$(VIEWS)/check/rudp_raw.lef $(OPENROAD) flow/views_check.tcl \
	  > $(LOGS)/views_fault_abstract.log 2>&1
	grep -q 'expected M1 to M7' $(LOGS)/views_fault_abstract.log
	@echo "SS timing view with the late arrivals as the mean, expected to fail"
	! VIEWS_CORNER=SS VIEWS_FAULT=late_arrival VIEWS_DIR=$(FLOW)/views_fault $(OPENROAD) flow/views_timing.tcl \
	  > $(LOGS)/views_fault_mean.log 2>&1
	grep -q 'mean arrival .* sign-off' $(LOGS)/views_fault_mean.log

check-floorplan: $(SUMS)/check.sum
	$(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# The check must fail on a page turned out of its planned orientation, a
# broken chain and an SLVT limit of 1%
check-floorplan-fault: check-fault-rotated_page check-fault-broken_chain check-fault-slvt

check-fault-rotated_page: FAULT_LINE := ^FAIL orientation
check-fault-broken_chain: FAULT_LINE := ^FAIL scan stitching
check-fault-slvt: FAULT_LINE := ^FAIL slvt share

check-fault-%: $(SUMS)/check.sum
	@echo "check with fault $*, expected to fail"
	! CHECK_FAULT=$* $(OPENROAD) flow/check_floorplan.tcl > $(LOGS)/check_fault_$*.log 2>&1
	grep -q '$(FAULT_LINE)' $(LOGS)/check_fault_$*.log

clean:
	rm -rf $(FLOW)

# Tests

SIGNOFF_OUT := build/signoff

cases:
	python3 model/make_cases.py

repetition-table:
	python3 model/repetition_bound.py --update doc/interface.rst

model-test:
	python3 -m unittest -v model/test_model.py

bench:
	signoff run signoff/rudp.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-bench -j 8

xcheck:
	tb/run_xcheck.sh
	@echo "four-state check without a core reset, expected to fail"
	! XCHECK_FAULT=no_reset tb/run_xcheck.sh > build/xcheck_fault.log 2>&1
	grep -q '^FAIL' build/xcheck_fault.log

early: $(FLOW)/4_place.odb
	signoff run signoff/rudp.toml --early $(FLOW)/4_place.odb --out $(SIGNOFF_OUT)/ci-early

ci:
	tests/run_ci.sh

# Flush every scan chain of the final netlist
scan-sim: $(FLOW)/6_final.v
	SCAN_NETLIST=$(FLOW)/6_final.v SCAN_CHAINS=$(FLOW)/reports/scan_chains_tree.txt tb/run_scan.sh

# The flush must fail on a chain one flop shorter than listed
scan-sim-fault: $(FLOW)/6_final.v
	! SCAN_FAULT=short_chain SCAN_NETLIST=$(FLOW)/6_final.v SCAN_CHAINS=$(FLOW)/reports/scan_chains_tree.txt \
	  tb/run_scan.sh > build/scan_fault.log 2>&1
	grep -q 'FAIL' build/scan_fault.log

# Time every page from read issue to the port register, in the RTL and the final netlist
# The netlist is not a prerequisite, so that pointing LATENCY_NETLIST or FLOW at
# a finished run never starts the flow there.
LATENCY_NETLIST ?= $(FLOW)/6_final.v

latency:
	LATENCY_NETLIST=$(LATENCY_NETLIST) tests/run_latency.sh rtl netlist

# The check must fail with two flops ahead of the port register, since one
# takes every page to exactly the limit of 6 cycles
latency-fault:
	@mkdir -p build
	@echo "latency with two flops ahead of the port register, expected to fail"
	! LATENCY_FAULT_STAGES=2 LATENCY_NETLIST=$(LATENCY_NETLIST) tests/run_latency.sh netlist > build/latency_fault.log 2>&1
	grep -q '^FAIL latency netlist: 16 pages above 6 cycles' build/latency_fault.log

# Rebuild to GDS, then run the command and the project's own checks
signoff: $(FLOW)/6_final.gds
	FLOW=$(FLOW) tests/run_signoff.sh

# Count the hold buffers in a database (COUNT_DB, the final one by default)
hold-count:
	$(OPENROAD) flow/hold_count.tcl

# Record the pages as placed
macro-record: $(FLOW)/6_final.odb
	MACRO_RECORD=doc/macro_table.rst $(OPENROAD) flow/macro_record.tcl

# Layout picture of the placed design

PICTURE_DB ?= $(FLOW)/4_place.odb
PICTURE ?= $(FLOW)/reports/place.png

picture: $(PICTURE_DB)
	PICTURE_DB=$(PICTURE_DB) PICTURE_OUT=$(FLOW)/reports/picture.txt $(OPENROAD) flow/picture.tcl
	python3 flow/picture.py $(FLOW)/reports/picture.txt $(PICTURE) 900
