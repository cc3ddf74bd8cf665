NUM_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_HOME PYTHON_EXE
DESIGN_JSON ?= design.json
OUT ?= build/algoma_rip
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_SDC ?= constraints/func.sdc
# the outline frozen with the RTL at two columns: 340.20 x 85.05 um, 4:1 at 53% from the synthesised netlist with scan
DIE_AREA ?= 0 0 340.20 85.05
SIGNOFF_CONFIG ?= signoff/algoma_rip.toml
# ECO=1 (the default) repairs the routed database and routes the changes again: on run r14's routed database
# 30 minutes at 8 threads, seven routing passes to no violations (run r15); ECO=0 passes the routed database to
# the threshold swaps unchanged, as in release 1.0 (SWAP=0 skips the swaps too)
ECO ?= 1
SWAP ?= 1
# CLOCK_EDITS=1 (the default) adds flow/clock_edits.tcl to the tree stage and routes the tree's upper nets on M6 and M7;
# CLOCK_EDITS=0 builds the tree of release 1.0 (run r14)
CLOCK_EDITS ?= 1

FLOORPLAN_ODB ?= $(OUT)/2_floorplan.odb
CTS_ODB ?= $(OUT)/6_cts.odb
ROUTE_ODB ?= $(OUT)/7_route.odb
ROUTE_SPEF ?= $(OUT)/7_route.spef
LOOP_DOC ?= doc/loop_report.txt

# abc hangs under a long TMPDIR
export TMPDIR := /tmp/algoma_rip
export NUM_THREADS DESIGN_JSON OUT PLATFORM_DIR FLOW_SDC DIE_AREA ECO SWAP CLOCK_EDITS

OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
STAMPS = $(OUT)/stamps
LOGS = $(OUT)/logs
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
SETUP = flow/setup.tcl
REPORTS = flow/report_loop.tcl flow/report_units.tcl

.PHONY: all ci model-test bench-signoff workload workload-case workload-bad picture synth floorplan grid gplace place cts groute route eco swap final views base-views signoff ci-flow \
	check-ci check-ci-bad check-ahb-powerup check-ahb-powerup-bad check-early check-floorplan check-floorplan-bad check-spares-bad check-restitch-bad check-clock check-clock-bad check-cells check-cells-bad check-loop check-loop-bad check-floorplan-final check-scan check-scan-bad check-xcheck check-views check-views-bad \
	correlation correlation-bad hold-correlation hold-correlation-bad routed-picture clean FORCE
.DELETE_ON_ERROR:

all: final views

# a stage reruns when the content of its inputs changes, not their dates
define stamp
	@mkdir -p $(STAMPS) $(LOGS) $(OUT)/reports $(TMPDIR)
	@{ sha256sum $(2); echo '$(3)'; } > $(STAMPS)/$(1).new
	@if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).sha; then rm $(STAMPS)/$(1).new; else mv $(STAMPS)/$(1).new $(STAMPS)/$(1).sha; fi
endef

SYNTH_INPUTS = $(RTL_FILES) $(DESIGN_JSON) flow/synth.tcl
FLOORPLAN_INPUTS = $(OUT)/1_synth.v $(SETUP) flow/scan.tcl flow/floorplan.tcl $(FLOW_SDC)
GRID_INPUTS = $(OUT)/2_floorplan.odb $(SETUP) flow/pdn.tcl
GPLACE_INPUTS = $(OUT)/3_pdn.odb $(SETUP) flow/scan.tcl flow/gplace.tcl $(REPORTS) $(FLOW_SDC)
PLACE_INPUTS = $(OUT)/4_gplace.odb $(SETUP) flow/place.tcl $(REPORTS) $(FLOW_SDC)
CTS_INPUTS = $(OUT)/5_place.odb $(SETUP) flow/scan.tcl flow/cts.tcl flow/clock_edits.tcl $(REPORTS) $(FLOW_SDC)
GROUTE_INPUTS = $(OUT)/6_cts.odb $(SETUP) flow/loop.tcl flow/groute.tcl $(REPORTS) $(FLOW_SDC)
ROUTE_INPUTS = $(OUT)/7_1_groute.odb $(SETUP) flow/route.tcl $(REPORTS) $(FLOW_SDC)
ECO_INPUTS = $(OUT)/7_route.odb $(OUT)/7_route.spef $(SETUP) flow/eco.tcl $(FLOW_SDC)
SWAP_INPUTS = $(OUT)/8_eco.odb $(SETUP) flow/extract.tcl flow/swap.tcl flow/swap_apply.tcl $(FLOW_SDC)
FINAL_INPUTS = $(OUT)/8_2_swap.odb $(SETUP) flow/final.tcl $(REPORTS) $(FLOW_SDC)

$(STAMPS)/synth.sha: $(SYNTH_INPUTS) FORCE
	$(call stamp,synth,$(SYNTH_INPUTS))
$(STAMPS)/floorplan.sha: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,floorplan,$(FLOORPLAN_INPUTS),$(DIE_AREA))
$(STAMPS)/grid.sha: $(GRID_INPUTS) FORCE
	$(call stamp,grid,$(GRID_INPUTS))
$(STAMPS)/gplace.sha: $(GPLACE_INPUTS) FORCE
	$(call stamp,gplace,$(GPLACE_INPUTS))
$(STAMPS)/place.sha: $(PLACE_INPUTS) FORCE
	$(call stamp,place,$(PLACE_INPUTS))
$(STAMPS)/cts.sha: $(CTS_INPUTS) FORCE
	$(call stamp,cts,$(CTS_INPUTS),clock=$(CLOCK_EDITS))
$(STAMPS)/groute.sha: $(GROUTE_INPUTS) FORCE
	$(call stamp,groute,$(GROUTE_INPUTS),clock=$(CLOCK_EDITS))
$(STAMPS)/route.sha: $(ROUTE_INPUTS) FORCE
	$(call stamp,route,$(ROUTE_INPUTS),clock=$(CLOCK_EDITS))
$(STAMPS)/eco.sha: $(ECO_INPUTS) FORCE
	$(call stamp,eco,$(ECO_INPUTS),eco=$(ECO) clock=$(CLOCK_EDITS))
$(STAMPS)/swap.sha: $(SWAP_INPUTS) FORCE
	$(call stamp,swap,$(SWAP_INPUTS),swap=$(SWAP))
$(STAMPS)/final.sha: $(FINAL_INPUTS) FORCE
	$(call stamp,final,$(FINAL_INPUTS))

# the landing test: model, bench and mutants by signoff, the first fabric reset from every power-up state,
# then the flow through global placement
ci: model-test bench-signoff check-ahb-powerup check-ahb-powerup-bad ci-flow

model-test:
	python3 model/test_model.py

bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/signoff

# sustained workload, outside CI: the bench's workload case and the longer workload_long at the core period
BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['bench']['files']))")
WORKLOAD = build/workload
WORKLOAD_SIM = $(WORKLOAD)/obj/Valgoma_rip_tb

# the RTL instantiates the kit's clock gate, so tb/icg_model.sv stands in for it
$(WORKLOAD_SIM): $(RTL_FILES) $(BENCH_FILES) tb/icg_model.sv
	@mkdir -p $(WORKLOAD) $(TMPDIR)
	nice verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module algoma_rip_tb \
	  -j 4 -O2 --Mdir $(WORKLOAD)/obj $^ > $(WORKLOAD)/build.log 2>&1 || { tail -30 $(WORKLOAD)/build.log; exit 1; }

# one run of WORKLOAD_CASE; the simulator exits 0 after a failure too, so a run passes only on BENCH PASS
# and both figures
WORKLOAD_CASE ?= workload
WORKLOAD_LOG = $(WORKLOAD)/$(notdir $(WORKLOAD_CASE)).log
workload-case: $(WORKLOAD_SIM)
	timeout 1800 nice $(WORKLOAD_SIM) +test=workload +case=$(WORKLOAD_CASE) +period_ns=0.9375 > $(WORKLOAD_LOG) 2>&1 \
	  || { tail -20 $(WORKLOAD_LOG); exit 1; }
	@grep -q "^BENCH PASS" $(WORKLOAD_LOG) || { grep "BENCH FAIL" $(WORKLOAD_LOG) | head -10; exit 1; }
	@grep -q "^FIGURE point_cycles_per_kpoint " $(WORKLOAD_LOG) && grep -q "^FIGURE column_cycles " $(WORKLOAD_LOG) \
	  || { echo "$(WORKLOAD_CASE): a FIGURE line is missing"; exit 1; }
	@grep -E "^(case |workload: |FIGURE )|finish at" $(WORKLOAD_LOG)

workload: $(WORKLOAD_SIM)
	$(MAKE) --no-print-directory workload-case WORKLOAD_CASE=workload
	$(MAKE) --no-print-directory workload-case WORKLOAD_CASE=workload_long

# the long run must fail on an expected pixel list with one beat changed; the bench reads cases
# under tests/cases/, so the changed copy in the build folder is named relative to it
workload-bad: $(WORKLOAD_SIM)
	python3 scripts/workload_bad_case.py tests/cases/workload_long $(WORKLOAD)/workload_long_bad 6000
	@if $(MAKE) --no-print-directory workload-case WORKLOAD_CASE=../../$(WORKLOAD)/workload_long_bad \
	  > $(WORKLOAD)/workload_long_bad.out 2>&1; then echo "workload-case passed a changed pixel beat"; exit 1; fi
	@grep "pixel beat 6000 at core cycle" $(WORKLOAD)/workload_long_bad.log
	@grep -q "workload: 1 of 8192 pixel beats mismatched" $(WORKLOAD)/workload_long_bad.log
	@echo "workload-case failed the changed pixel beat as expected"

# stages
$(OUT)/1_synth.v: $(STAMPS)/synth.sha
	yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl > /dev/null
$(OUT)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(OPENROAD) -log $(LOGS)/2_floorplan.log flow/floorplan.tcl > /dev/null
$(OUT)/3_pdn.odb: $(STAMPS)/grid.sha
	$(OPENROAD) -log $(LOGS)/3_pdn.log flow/pdn.tcl > /dev/null
$(OUT)/4_gplace.odb: $(STAMPS)/gplace.sha
	$(OPENROAD) -log $(LOGS)/4_gplace.log flow/gplace.tcl > /dev/null
$(OUT)/5_place.odb: $(STAMPS)/place.sha
	$(OPENROAD) -log $(LOGS)/5_place.log flow/place.tcl > /dev/null
$(OUT)/6_cts.odb: $(STAMPS)/cts.sha
	$(OPENROAD) -log $(LOGS)/6_cts.log flow/cts.tcl > /dev/null
$(OUT)/7_1_groute.odb: $(STAMPS)/groute.sha
	$(OPENROAD) -log $(LOGS)/7_1_groute.log flow/groute.tcl > /dev/null
$(OUT)/7_route.odb: $(STAMPS)/route.sha
	$(OPENROAD) -log $(LOGS)/7_route.log flow/route.tcl > /dev/null
$(OUT)/8_eco.odb: $(STAMPS)/eco.sha
	$(OPENROAD) -log $(LOGS)/8_eco.log flow/eco.tcl > /dev/null
$(OUT)/8_2_swap.odb: $(STAMPS)/swap.sha
	$(OPENROAD) -log $(LOGS)/8_1_extract.log flow/extract.tcl > /dev/null
	$(OPENROAD) -log $(LOGS)/8_2_swap.log flow/swap.tcl > /dev/null
	$(OPENROAD) -log $(LOGS)/8_2_swap_apply.log flow/swap_apply.tcl > /dev/null
$(OUT)/9_final.odb: $(STAMPS)/final.sha
	$(OPENROAD) -log $(LOGS)/9_final.log flow/final.tcl > /dev/null

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
grid: $(OUT)/3_pdn.odb
gplace: $(OUT)/4_gplace.odb
place: $(OUT)/5_place.odb
cts: $(OUT)/6_cts.odb
groute: $(OUT)/7_1_groute.odb
route: $(OUT)/7_route.odb
eco: $(OUT)/8_eco.odb
swap: $(OUT)/8_2_swap.odb
final: $(OUT)/9_final.odb

# hand-off views: GDS, LEF, Liberty per corner in its own session, netlist, SPEF and SDC
VIEWS = $(OUT)/views
CELL_LEFS = $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS = $(foreach macro,fakeregfile_128x64 fakeram_256x64 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS = $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

views: base-views

base-views: $(OUT)/9_final.gds $(VIEWS)/algoma_rip.lef $(VIEWS)/algoma_rip.v $(VIEWS)/algoma_rip.spef \
	$(foreach corner,slow typical fast,$(VIEWS)/algoma_rip_$(corner).lib) $(VIEWS)/algoma_rip_func.sdc $(VIEWS)/algoma_rip_shift.sdc

$(OUT)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(LOGS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --reference-dir $(abspath $(OUT)) > $(LOGS)/klayout_tech.log

# the macros have no layout in the kit, so their cells stay empty
$(OUT)/9_final.gds: $(OUT)/9_final.odb $(OUT)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=algoma_rip -rd in_def=$(OUT)/9_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(OUT)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/9_gds.log 2>&1

$(VIEWS)/algoma_rip.lef: $(OUT)/9_final.odb flow/views.tcl
	VIEW=lef $(OPENROAD) -log $(LOGS)/views_lef.log flow/views.tcl > /dev/null
$(VIEWS)/algoma_rip.v: $(OUT)/9_final.odb flow/views.tcl
	VIEW=netlist $(OPENROAD) -log $(LOGS)/views_netlist.log flow/views.tcl > /dev/null
$(VIEWS)/algoma_rip_%.lib: $(OUT)/9_final.odb $(VIEWS)/algoma_rip.spef flow/views.tcl constraints/func.sdc
	VIEW=$* $(OPENROAD) -log $(LOGS)/views_$*.log flow/views.tcl > /dev/null
$(VIEWS)/algoma_rip_%.sdc: $(OUT)/9_final.odb $(VIEWS)/algoma_rip.spef flow/views.tcl constraints/%.sdc
	VIEW=$* $(OPENROAD) -log $(LOGS)/views_$*.log flow/views.tcl > /dev/null

# each Liberty against STA of the final database at its own corner, and the LEF's pins against the GDS, the
# floorplan and every Liberty; VIEWS_TOLERANCE_PS sets another bar
check-views: $(OUT)/9_final.odb $(OUT)/9_final.gds $(VIEWS)/algoma_rip.spef $(VIEWS)/algoma_rip.lef \
	$(foreach corner,slow typical fast,$(VIEWS)/algoma_rip_$(corner).lib)
	ODB=$< SPEF=$(VIEWS)/algoma_rip.spef LIB=$(VIEWS)/algoma_rip_slow.lib CORNER=slow $(OPENROAD) \
	  -log $(LOGS)/check_views_slow.log scripts/check_views.tcl > /dev/null \
	  || { grep -E "^FAIL|Error" $(LOGS)/check_views_slow.log; exit 1; }
	@grep -E "^(ok|VIEWS)" $(LOGS)/check_views_slow.log
	ODB=$< SPEF=$(VIEWS)/algoma_rip.spef LIB=$(VIEWS)/algoma_rip_typical.lib CORNER=typical $(OPENROAD) \
	  -log $(LOGS)/check_views_typical.log scripts/check_views.tcl > /dev/null \
	  || { grep -E "^FAIL|Error" $(LOGS)/check_views_typical.log; exit 1; }
	@grep -E "^(ok|VIEWS)" $(LOGS)/check_views_typical.log
	ODB=$< SPEF=$(VIEWS)/algoma_rip.spef LIB=$(VIEWS)/algoma_rip_fast.lib CORNER=fast $(OPENROAD) \
	  -log $(LOGS)/check_views_fast.log scripts/check_views.tcl > /dev/null \
	  || { grep -E "^FAIL|Error" $(LOGS)/check_views_fast.log; exit 1; }
	@grep -E "^(ok|VIEWS)" $(LOGS)/check_views_fast.log
	$(PYTHON_EXE) scripts/check_view_pins.py $(VIEWS)/algoma_rip.lef $(OUT)/9_final.gds --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach corner,slow typical fast,--lib $(VIEWS)/algoma_rip_$(corner).lib)

# the checks must fail on each Liberty with one setup value changed and on a LEF with two pins moved
check-views-bad: $(OUT)/9_final.odb $(OUT)/9_final.gds $(VIEWS)/algoma_rip.spef $(VIEWS)/algoma_rip.lef \
	$(foreach corner,slow typical fast,$(VIEWS)/algoma_rip_$(corner).lib)
	@mkdir -p $(OUT)/views_bad
	sed -f tests/cases/views_pins_moved.sed $(VIEWS)/algoma_rip.lef > $(OUT)/views_bad/algoma_rip.lef
	@if cmp -s $(VIEWS)/algoma_rip.lef $(OUT)/views_bad/algoma_rip.lef; then echo "a bad case changed nothing in its view"; exit 1; fi
	@for corner in slow typical fast; do \
	  sed -f tests/cases/views_setup_changed.sed $(VIEWS)/algoma_rip_$$corner.lib > $(OUT)/views_bad/algoma_rip_$$corner.lib; \
	  if cmp -s $(VIEWS)/algoma_rip_$$corner.lib $(OUT)/views_bad/algoma_rip_$$corner.lib; then \
	    echo "a bad case changed nothing in algoma_rip_$$corner.lib"; exit 1; fi; \
	  if ODB=$< SPEF=$(VIEWS)/algoma_rip.spef LIB=$(OUT)/views_bad/algoma_rip_$$corner.lib CORNER=$$corner $(OPENROAD) \
	    -log $(LOGS)/check_views_bad_$$corner.log scripts/check_views.tcl > /dev/null; then \
	    echo "check_views passed a $$corner Liberty with a changed setup value"; exit 1; fi; \
	  grep "^FAIL setup pt_tvalid rise" $(LOGS)/check_views_bad_$$corner.log || exit 1; \
	done
	@if $(PYTHON_EXE) scripts/check_view_pins.py $(OUT)/views_bad/algoma_rip.lef $(OUT)/9_final.gds \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt > $(LOGS)/check_view_pins_bad.log; then \
	  echo "check_view_pins passed a LEF with moved pins"; exit 1; fi
	@grep -q "^FAIL pin_gds" $(LOGS)/check_view_pins_bad.log && grep -q "^FAIL pin_side" $(LOGS)/check_view_pins_bad.log
	@echo "check_views failed the changed setup value in each Liberty and the moved pins as expected"

# sign-off, recorded into runs/signoff.csv, then the project's own checks
# every check runs and each failure is printed; the target fails if any did
OWN_CHECKS = check-floorplan-final check-scan check-scan-bad check-xcheck check-ahb-powerup check-ahb-powerup-bad check-clock check-clock-bad \
	check-cells check-cells-bad check-loop check-loop-bad check-views check-views-bad
signoff: final views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --record || status=1; \
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) || status=1; \
	exit $$status

check-floorplan-final: $(OUT)/9_final.odb
	ODB=$< $(OPENROAD) -log $(LOGS)/check_floorplan_final.log scripts/check_floorplan.tcl > /dev/null \
	  || { grep -E "FAIL|Error" $(LOGS)/check_floorplan_final.log; exit 1; }
	@grep -E "^(PASS|FAIL)" $(LOGS)/check_floorplan_final.log | tail -1

# a shift through every chain of the final netlist, and the same on a netlist with two links swapped
check-scan: $(OUT)/9_final.odb
	scripts/scan_shift.sh --full $<

check-scan-bad: $(OUT)/9_final.odb
	@if scripts/scan_shift.sh --bad $< > $(LOGS)/check_scan_bad.log 2>&1; then \
	  echo "scan_shift passed a netlist with swapped links"; exit 1; fi
	@grep -q ": SIM FAIL [0-9]* mismatches" $(LOGS)/check_scan_bad.log \
	  || { echo "scan_shift failed the swapped links without a shift mismatch"; tail -5 $(LOGS)/check_scan_bad.log; exit 1; }
	@grep -m1 ": SIM FAIL" $(LOGS)/check_scan_bad.log
	@echo "scan_shift failed the swapped links as expected"

# no control output unknown after reset, in a four-state simulation of the RTL
check-xcheck:
	scripts/xcheck.sh

# the first fabric reset after power-up from every value of the AHB subordinate's state and of the fabric reset
# synchroniser's flops, alone on the bus and shared; the sign-off bench may not write inside the design, so this
# bench of its own does
check-ahb-powerup:
	scripts/ahb_powerup.sh

# the check must fail on the subordinate of release 1.4, whose state had no reset
check-ahb-powerup-bad:
	@mkdir -p build
	@if scripts/ahb_powerup.sh --bad > build/ahb_powerup_bad.log 2>&1; then \
	  echo "ahb_powerup passed the release 1.4 subordinate"; exit 1; fi
	@grep -q "with the manager parked IDLE" build/ahb_powerup_bad.log \
	  && grep -q "read of CLOSE_DIST ended with hresp 1" build/ahb_powerup_bad.log \
	  || { echo "ahb_powerup failed the release 1.4 subordinate without both outcomes"; tail -5 build/ahb_powerup_bad.log; exit 1; }
	@grep "^POWERUP [0-9]" build/ahb_powerup_bad.log
	@echo "ahb_powerup failed the release 1.4 subordinate as expected"

# flow checks through global placement, as in CI
ci-flow: check-ci check-ci-bad check-early check-floorplan check-floorplan-bad check-spares-bad check-restitch-bad

# the shift mode's gated registers read as unclocked in OpenSTA, so this check reads the functional mode; --early covers both
check-ci: $(OUT)/4_gplace.odb
	ODB=$< CHECK_SDC=constraints/func.sdc $(OPENROAD) -log $(LOGS)/check_ci.log flow/check_ci.tcl > /dev/null \
	  || { grep -E "^FAIL" $(LOGS)/check_ci.log; exit 1; }
	@grep -E "^PASS" $(LOGS)/check_ci.log

# the check must fail on a functional flop clocked from a spare cluster's tie net
check-ci-bad: $(OUT)/4_gplace.odb
	@if ODB=$< CHECK_SDC=constraints/func.sdc CASE=tests/cases/flop_clock_tied.tcl $(OPENROAD) -log $(LOGS)/check_ci_bad.log \
	  flow/check_ci.tcl > /dev/null; then echo "check_ci passed a flop on a tied clock"; exit 1; fi
	@grep -q "^FAIL check_setup" $(LOGS)/check_ci_bad.log && grep -qxF '  u_backend.multiply_first$$_DFF_P_/CLK' $(LOGS)/check_ci_bad.log
	@echo "check_ci failed the flop on a tied clock as expected"

check-early: $(OUT)/4_gplace.odb
	signoff run $(SIGNOFF_CONFIG) --early $<

check-floorplan: $(OUT)/4_gplace.odb
	ODB=$< $(OPENROAD) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null || { grep -E "FAIL|Error" $(LOGS)/check_floorplan.log; exit 1; }
	@grep -E "^(PASS|FAIL)" $(LOGS)/check_floorplan.log | tail -1

# the check must fail on a floorplan with a pin on the wrong side and a turned macro
check-floorplan-bad: $(OUT)/4_gplace.odb
	@if ODB=$< CASE=tests/cases/floorplan_bad.tcl $(OPENROAD) -log $(LOGS)/check_floorplan_bad.log scripts/check_floorplan.tcl > /dev/null; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@grep -q "FAIL pin_side" $(LOGS)/check_floorplan_bad.log && grep -q "FAIL macro_orientation" $(LOGS)/check_floorplan_bad.log
	@echo "check_floorplan failed the bad floorplan as expected"

# the check must fail on a spare missing from a cluster, a cluster moved away, a spare input on a functional net
# and a functional flop out of the chains
check-spares-bad: $(OUT)/4_gplace.odb
	@if ODB=$< CASE=tests/cases/spares_bad.tcl $(OPENROAD) -log $(LOGS)/check_spares_bad.log scripts/check_floorplan.tcl > /dev/null; then \
	  echo "check_floorplan passed bad spare cells"; exit 1; fi
	@for name in spare_kinds spare_reach spare_inputs chain_cover; do \
	  grep "^FAIL $$name:" $(LOGS)/check_spares_bad.log || exit 1; done
	@echo "check_floorplan failed the bad spare cells as expected"

# the tree stage's restitch must stop on a functional flop clocked from a spare cluster's tie net (FLW-0014)
check-restitch-bad: $(OUT)/4_gplace.odb
	@if ODB=$< $(OPENROAD) -log $(LOGS)/check_restitch_bad.log tests/cases/restitch_tied_clock.tcl > /dev/null 2>&1; then \
	  echo "scan_restitch passed a flop on a tied clock"; exit 1; fi
	@grep -F 'FLW-0014] scan: u_backend.multiply_first$$_DFF_P_ is clocked from' $(LOGS)/check_restitch_bad.log
	@echo "scan_restitch stopped on the flop on a tied clock as expected"

# clock targets of the plan at SS on the final design with its SPEF; CLOCK_INSERTION_PS, CLOCK_SKEW_PS and CLOCK_PORT_PS set other limits
check-clock: $(OUT)/9_final.odb $(OUT)/views/algoma_rip.spef
	ODB=$< SPEF=$(OUT)/views/algoma_rip.spef $(OPENROAD) -log $(LOGS)/check_clock.log scripts/clock_report.tcl > /dev/null \
	  || { grep -E "^FAIL|Error" $(LOGS)/check_clock.log; exit 1; }
	@grep -E "^(PASS|CLOCK)" $(LOGS)/check_clock.log

# the check must fail on a port register two delay cells late
check-clock-bad: $(CTS_ODB)
	@if ODB=$< CASE=tests/cases/clock_late_port.tcl $(OPENROAD) -log $(LOGS)/check_clock_bad.log scripts/clock_report.tcl > /dev/null; then \
	  echo "clock_report passed a late port register"; exit 1; fi
	@grep -q "FAIL port_registers" $(LOGS)/check_clock_bad.log
	@echo "clock_report failed the late port register as expected"

# SLVT share on the final design, starting utilisation on the floorplan
check-cells: $(OUT)/9_final.odb $(FLOORPLAN_ODB)
	ODB=$< FLOORPLAN_ODB=$(FLOORPLAN_ODB) $(OPENROAD) -log $(LOGS)/check_cells.log scripts/cell_report.tcl > /dev/null \
	  || { grep -E "^FAIL|Error" $(LOGS)/check_cells.log; exit 1; }
	@grep -E "^(PASS|CELLS)" $(LOGS)/check_cells.log

# the check must fail on a back end swapped to SLVT
check-cells-bad: $(CTS_ODB) $(FLOORPLAN_ODB)
	@if ODB=$< FLOORPLAN_ODB=$(FLOORPLAN_ODB) CASE=tests/cases/cells_slvt_backend.tcl $(OPENROAD) -log $(LOGS)/check_cells_bad.log scripts/cell_report.tcl > /dev/null; then \
	  echo "cell_report passed an SLVT back end"; exit 1; fi
	@grep -q "FAIL slvt_share" $(LOGS)/check_cells_bad.log
	@echo "cell_report failed the SLVT back end as expected"

# every path through the compare-select loop at SS, and no exception of either mode on one, first on the route
# stage's own extraction before the ECO stage and the swaps (positive), then on the final design (LOOP_MARGIN_PS);
# each database's shift mode is read in a session of its own just before its functional one
LOOP_MARGIN_PS ?= 20
check-loop: $(OUT)/9_final.odb $(OUT)/views/algoma_rip.spef $(ROUTE_ODB) $(ROUTE_SPEF)
	ODB=$(ROUTE_ODB) LOOP_MODE=shift $(OPENROAD) -log $(LOGS)/check_loop_route_shift.log scripts/check_loop.tcl > /dev/null \
	  || { grep -E "^FAIL|Error" $(LOGS)/check_loop_route_shift.log; exit 1; }
	ODB=$(ROUTE_ODB) SPEF=$(ROUTE_SPEF) LOOP_MARGIN_PS=0 LOOP_REPORT=$(OUT)/reports/loop_paths_route.rpt $(OPENROAD) \
	  -log $(LOGS)/check_loop_route.log scripts/check_loop.tcl > /dev/null \
	  || { grep -E "^FAIL|Error" $(LOGS)/check_loop_route.log; exit 1; }
	@grep -E "^LOOP" $(LOGS)/check_loop_route.log
	ODB=$< LOOP_MODE=shift $(OPENROAD) -log $(LOGS)/check_loop_shift.log scripts/check_loop.tcl > /dev/null \
	  || { grep -E "^FAIL|Error" $(LOGS)/check_loop_shift.log; exit 1; }
	ODB=$< SPEF=$(OUT)/views/algoma_rip.spef LOOP_MARGIN_PS=$(LOOP_MARGIN_PS) $(OPENROAD) -log $(LOGS)/check_loop.log scripts/check_loop.tcl > /dev/null \
	  || { grep -E "^FAIL|Error" $(LOGS)/check_loop.log; exit 1; }
	cp $(OUT)/reports/loop_paths.rpt $(LOOP_DOC)
	@grep -E "^LOOP" $(LOGS)/check_loop.log

# the check must fail when asked for a full period of slack, and on a multicycle path from loop registers
check-loop-bad: $(OUT)/9_final.odb $(OUT)/views/algoma_rip.spef
	@if ODB=$< SPEF=$(OUT)/views/algoma_rip.spef LOOP_MARGIN_PS=937.5 CASE=tests/cases/loop_multicycle.tcl \
	  LOOP_REPORT=$(OUT)/reports/loop_paths_bad.rpt $(OPENROAD) -log $(LOGS)/check_loop_bad.log scripts/check_loop.tcl > /dev/null; then \
	  echo "check_loop passed a bar of one period and a multicycle path"; exit 1; fi
	@grep -q "FAIL loop: worst slack" $(LOGS)/check_loop_bad.log && grep -q "FAIL loop: exceptions of func" $(LOGS)/check_loop_bad.log
	@echo "check_loop failed the bar of one period and the multicycle path as expected"

# wire R and C per layer of the routed SPEF against the estimate's values, and routed against global-routing
# setup slack at SS; a report only, kept out of the sign-off checks
CORRELATION = $(OUT)/correlation
correlation: $(OUT)/7_1_groute.odb $(OUT)/7_route.odb $(OUT)/7_route.spef
	@mkdir -p $(CORRELATION) $(LOGS) $(OUT)/reports
	ODB=$(OUT)/7_route.odb SPEF=$(OUT)/7_route.spef SLACKS=$(CORRELATION)/routed.slacks $(OPENROAD) \
	  -log $(LOGS)/correlation_routed.log scripts/slack_correlation.tcl > /dev/null \
	  || { grep -E "^FAIL|ERROR|Error" $(LOGS)/correlation_routed.log; exit 1; }
	ODB=$(OUT)/7_1_groute.odb SLACKS=$(CORRELATION)/groute.slacks LENGTHS=$(CORRELATION)/groute_lengths.txt $(OPENROAD) \
	  -log $(LOGS)/correlation_groute.log scripts/slack_correlation.tcl > /dev/null \
	  || { grep -E "^FAIL|ERROR|Error" $(LOGS)/correlation_groute.log; exit 1; }
	$(OPENROAD) -python scripts/rc_correlation.py $(OUT)/7_route.odb $(OUT)/7_route.spef $(SETUP) $(PLATFORM_DIR)/setRC.tcl \
	  $(CORRELATION)/groute_lengths.txt > $(LOGS)/correlation_rc.log 2>&1 \
	  || { grep -E "^FAIL|ERROR|Error" $(LOGS)/correlation_rc.log; exit 1; }
	$(PYTHON_EXE) scripts/slack_compare.py $(CORRELATION)/routed.slacks $(CORRELATION)/groute.slacks \
	  > $(LOGS)/correlation_slack.log 2>&1 || { grep -E "^FAIL|ERROR|Error" $(LOGS)/correlation_slack.log; exit 1; }
	@{ grep -v "^\[INFO" $(LOGS)/correlation_rc.log; echo; cat $(LOGS)/correlation_slack.log; } > $(OUT)/reports/correlation.txt
	@grep "^CORRELATION" $(OUT)/reports/correlation.txt

# the R and C fit must fail on a SPEF that ends inside its first net
correlation-bad: $(OUT)/7_route.odb $(OUT)/7_route.spef
	@mkdir -p $(CORRELATION) $(LOGS)
	sed -f tests/cases/spef_truncated.sed $(OUT)/7_route.spef > $(CORRELATION)/truncated.spef
	@if $(OPENROAD) -python scripts/rc_correlation.py $(OUT)/7_route.odb $(CORRELATION)/truncated.spef $(SETUP) \
	  $(PLATFORM_DIR)/setRC.tcl > $(LOGS)/correlation_bad.log 2>&1; then \
	  echo "rc_correlation passed a truncated SPEF"; exit 1; fi
	@grep "^FAIL correlation: .* ends inside net" $(LOGS)/correlation_bad.log
	@echo "rc_correlation failed the truncated SPEF as expected"

# hold slack at FF by endpoint class under each stage's estimate against the extraction of the same netlist:
# the tree stage's placement estimate and global routing's estimate against the routed SPEF, and the routed
# SPEF against the final one; a report only, from which the stages' hold margins are set
# the last word of each pair is its window in ps: only endpoints whose estimated slack lies under it are compared
HOLD_CORRELATION = $(OUT)/correlation/hold
HOLD_SLACKS = ODB=$(1) $(2) SLACKS=$(HOLD_CORRELATION)/$(3).txt $(OPENROAD) -log $(LOGS)/hold_$(3).log \
	  scripts/hold_correlation.tcl > /dev/null || { grep -E "^FAIL|ERROR|Error" $(LOGS)/hold_$(3).log; exit 1; }
hold-correlation: $(OUT)/7_1_groute.odb $(OUT)/7_route.odb $(OUT)/7_route.spef $(OUT)/9_final.odb $(OUT)/views/algoma_rip.spef
	@mkdir -p $(HOLD_CORRELATION) $(LOGS) $(OUT)/reports
	$(call HOLD_SLACKS,$(OUT)/7_route.odb,SPEF=$(OUT)/7_route.spef,routed)
	$(call HOLD_SLACKS,$(OUT)/7_route.odb,ESTIMATE=placement,placement)
	$(call HOLD_SLACKS,$(OUT)/7_1_groute.odb,ESTIMATE=global_routing,groute)
	$(call HOLD_SLACKS,$(OUT)/9_final.odb,SPEF=$(OUT)/views/algoma_rip.spef,final)
	@{ for pair in "routed placement 30" "routed groute 40" "final routed 30"; do set -- $$pair; \
	  echo "$$2 against $$1:"; $(PYTHON_EXE) scripts/hold_compare.py $(HOLD_CORRELATION)/$$1.txt $(HOLD_CORRELATION)/$$2.txt $$3 \
	  || exit 1; echo; done; } > $(OUT)/reports/hold_correlation.txt || { cat $(OUT)/reports/hold_correlation.txt; exit 1; }
	@grep -E "against|^HOLD" $(OUT)/reports/hold_correlation.txt

# the comparison must fail on a slack file with a line it cannot read
hold-correlation-bad: tests/cases/hold_slacks_bad.txt
	@if $(PYTHON_EXE) scripts/hold_compare.py $< $< > $(LOGS)/hold_correlation_bad.log 2>&1; then \
	  echo "hold_compare passed an unreadable slack file"; exit 1; fi
	@grep "^FAIL hold compare: .* line 3 not understood" $(LOGS)/hold_correlation_bad.log
	@echo "hold_compare failed the unreadable slack file as expected"

$(OUT)/views/algoma_rip.spef: $(OUT)/9_final.odb ;
$(OUT)/7_route.spef: $(OUT)/7_route.odb ;

# placement picture for the README, coloured by unit
picture: $(OUT)/4_gplace.odb scripts/layout_picture.py
	ODB=$< DEF=$(OUT)/4_gplace.def $(OPENROAD) -log $(LOGS)/write_def.log flow/write_def.tcl > /dev/null
	python3 scripts/layout_picture.py $(OUT)/4_gplace.def doc/placement.png

# routed picture for the README, coloured by unit; CAPTION names the run
CAPTION ?=
routed-picture: $(OUT)/9_final.odb scripts/routed_picture.py
	$(PYTHON_EXE) scripts/routed_picture.py $(OUT)/9_final.def doc/routed.png "$(CAPTION)"

clean:
	rm -rf $(OUT) build/signoff/algoma_rip build/signoff/algoma_rip.early
