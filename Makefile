SHELL := /bin/bash
.ONESHELL:
.SHELLFLAGS := -eo pipefail -c

export TMPDIR := /tmp
export NUM_CORES ?= 4

ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(CURDIR)/build/orfs
RESULTS = build/orfs/results/ihp-sg13g2/hte_chip/base
REPORTS = build/orfs/reports/ihp-sg13g2/hte_chip/base
VIEWS = build/views

.PHONY: test ci model-test unit-test function flow-ci early floorplan-check \
        synth floorplan place cts route final gds views signoff own-checks cases clean \
        netlist-sims netlist-scan netlist-mbist netlist-tap

# the test command: everything CI runs
test ci:
	$(MAKE) model-test unit-test
	$(MAKE) -j2 function flow-ci NUM_CORES=4
	$(MAKE) early floorplan-check

model-test:
	python3 -m pytest -q tests/test_model.py tests/test_check_floorplan.py

unit-test:
	python3 -m pytest -q tests --ignore=tests/test_model.py --ignore=tests/test_check_floorplan.py

function:
	signoff run signoff/hte_chip.toml -j 4 --out build/signoff/function --only lock,design,bench,coverage,mutants

# flow through global placement, with scan flops and the floorplan's checks
flow-ci:
	$(ORFS) synth
	$(ORFS) floorplan
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

early:
	signoff run signoff/hte_chip.toml -j 4 --out build/signoff/early --early $(RESULTS)/3_3_place_gp.odb

floorplan-check:
	openroad -exit -no_splash -threads 2 flow/scripts/floorplan_report.tcl
	python3 scripts/check_floorplan.py build/floorplan/report.json flow/config.mk

cases:
	python3 -m model.gen_cases

# back end stages
synth floorplan place cts:
	$(ORFS) $@

# global routing keeps FastRoute's Metal5 overflow over the turned SRAMs for the detailed
# router to settle (flow/scripts/global_route_stage.tcl)
route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb:
	$(ORFS) cts
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/port_hold_stage.tcl RUN_LOG_NAME_STEM=4_2_port_hold CORNERS=fast
	cp $(RESULTS)/4_2_port_hold.odb $(RESULTS)/4_cts.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/global_route_stage.tcl RUN_LOG_NAME_STEM=5_1_grt
	test -f $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(ORFS) do-finish
	$(ORFS) do-gds

# seal ring and density fill on the flow's GDS; the sign-off reads this one
gds: $(RESULTS)/hte_chip.gds

$(RESULTS)/hte_chip.gds: $(RESULTS)/6_final.gds flow/scripts/seal_fill.py
	KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz \
	  -r flow/scripts/seal_fill.py -rd input=$< -rd output=$@ -rd topcell=hte_chip -rd threads=4

# hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC
views: gds
	mkdir -p $(VIEWS)
	cp $(RESULTS)/hte_chip.gds $(VIEWS)/hte_chip.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/hte_chip.v
	cp flow/hte_chip_*.sdc $(VIEWS)/
	for corner in slow typ fast; do \
	  $(ORFS) do-generate_abstract CORNERS=$$corner; \
	  cp $(RESULTS)/hte_chip_$$corner.lib $(VIEWS)/hte_chip_$$corner.lib; \
	done
	cp $(RESULTS)/hte_chip.lef $(VIEWS)/hte_chip.lef
	cp build/signoff/hte_chip/parasitics/*.spef $(VIEWS)/

# the whole sign-off: rebuild from the checkout, then the command and the project's own scripts
signoff: gds
	signoff run signoff/hte_chip.toml -j 8
	$(MAKE) own-checks

own-checks:
	python3 scripts/scan_shift_sim.py $(RESULTS)/6_final.odb --stitch-report $(REPORTS)/scan_chains.rpt
	python3 scripts/xcheck_sim.py $(RESULTS)/6_final.odb
	python3 scripts/clock_report.py $(RESULTS)/6_final.odb --macros 9
	python3 scripts/utilization.py $(RESULTS)/2_floorplan.odb

# scan, memory BIST and TAP simulations on the final netlist, back-annotated at each corner
# with SDF from the sign-off SPEF; point SIM_NETLIST and SIM_SPEF at another run to simulate it
SIM_NETLIST ?= $(RESULTS)/6_final.v
SIM_SPEF ?= build/signoff/hte_chip/parasitics
SIM_CORNERS ?= slow fast
NETLIST_SIM = python3 scripts/netlist_sim.py --netlist $(SIM_NETLIST) --spef-dir $(SIM_SPEF)

netlist-sims: netlist-scan netlist-mbist netlist-tap

netlist-scan: $(foreach corner,$(SIM_CORNERS),netlist-scan-$(corner))
netlist-mbist: $(foreach corner,$(SIM_CORNERS),netlist-mbist-$(corner))
netlist-tap: $(foreach corner,$(SIM_CORNERS),netlist-tap-$(corner))

.SECONDARY: $(foreach corner,$(SIM_CORNERS),netlist-prepare-$(corner))
netlist-prepare-%:
	$(NETLIST_SIM) --corner $* prepare

netlist-scan-%: netlist-prepare-%
	$(NETLIST_SIM) --corner $* scan

netlist-mbist-%: netlist-prepare-%
	$(NETLIST_SIM) --corner $* mbist

netlist-tap-%: netlist-prepare-%
	$(NETLIST_SIM) --corner $* tap

clean:
	rm -rf build/orfs build/signoff build/views build/floorplan build/netlist_sims
