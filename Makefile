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
        synth floorplan place cts route final gds views pad-map pictures signoff own-checks cases ir-maps shift-power clean \
        netlist-sims netlist-scan netlist-mbist netlist-tap antenna-deck port-table \
        floorplan-spacing wide-spacing

# the test command: everything CI runs
test ci:
	$(MAKE) model-test unit-test
	$(MAKE) -j2 function flow-ci NUM_CORES=4
	$(MAKE) early floorplan-check floorplan-spacing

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

# The kit's wide-line spacing rules (M1.e, M1.f, Mn.e, Mn.f, TM2.bR; scripts/wide_spacing.py),
# which the sign-off's DRC does not show: here on the floorplan's power grid, written to GDS from
# its DEF and the LEF views, and in wide-spacing below on the sealed GDS.
floorplan-spacing:
	mkdir -p build/floorplan
	HTE_ODB=$(RESULTS)/2_floorplan.odb HTE_DEF=build/floorplan/2_floorplan.def \
	  openroad -exit -no_splash -threads 2 flow/scripts/write_def.tcl
	python3 scripts/def_gds.py build/floorplan/2_floorplan.def build/floorplan/2_floorplan.gds $(PICTURE_LEFS)
	python3 scripts/wide_spacing.py build/floorplan/2_floorplan.gds --report build/floorplan/wide_spacing.lyrdb

cases:
	python3 -m model.gen_cases

# back end stages
synth floorplan place cts:
	$(ORFS) $@

# global routing and repair (flow/scripts/global_route_stage.tcl), then the guide session that
# routes across the turned SRAMs (flow/scripts/guide_lefs.py, macro_guides.tcl, load_guides.tcl),
# the detailed route, and the ECO on its extraction (flow/scripts/eco_stage.tcl)
route: $(RESULTS)/5_4_eco.done

$(RESULTS)/5_route.odb:
	$(ORFS) cts
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/port_hold_stage.tcl RUN_LOG_NAME_STEM=4_2_port_hold CORNERS=fast
	cp $(RESULTS)/4_2_port_hold.odb $(RESULTS)/4_cts.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/global_route_stage.tcl RUN_LOG_NAME_STEM=5_1_grt
	test -f $(RESULTS)/5_1_grt.odb
	python3 flow/scripts/guide_lefs.py build/orfs/objects/ihp-sg13g2/hte_chip/base/guide_lef \
	  $(foreach macro,$(MACROS),$(KIT_LIBS)/sg13g2_sram/lef/$(macro).lef)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/macro_guides.tcl RUN_LOG_NAME_STEM=5_1_macro_guides
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/load_guides.tcl RUN_LOG_NAME_STEM=5_1_load_guides
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_4_eco_input.odb
	cp $(RESULTS)/5_1_grt.odb $(RESULTS)/5_4_eco_grt.odb

# The ECO (flow/scripts/eco_stage.tcl) times its edits on the extraction of the detailed route's
# database (kept as 5_4_eco_input.odb) and makes them in the global route stage's database (kept
# as 5_4_eco_grt.odb), which then goes through the guide session and the detailed route again.
ECO_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_stage.tcl
# The ECO's route is the one that ships, and it gets a third antenna round where the first route
# keeps two (flow/config.mk): in run e6 its first round left 9 nets and its second 2, each round
# about 7 minutes. A round runs only while check_antennas finds a net.
ECO_ANTENNA_ROUNDS = 3
# and the router's own end iteration, not the first route's ten (flow/config.mk): in run e7 the
# ECO's route held one Metal5 short between two nets from its eighth iteration to its tenth in
# each of its four passes, where a late iteration takes seconds.
ECO_ROUTE_END_ITERATION = 64

# the ECO's edits, saved as 5_4_eco_hold.odb
$(RESULTS)/5_4_eco_hold.odb: $(RESULTS)/5_route.odb flow/scripts/eco_stage.tcl
	rm -f $@ $(RESULTS)/5_4_eco.done
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_extract ECO_STEP=extract CORNERS=slow
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_clocks ECO_STEP=clocks CORNERS=slow
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_hold ECO_STEP=hold CORNERS=fast

# and their guide session, route and report
$(RESULTS)/5_4_eco.done: $(RESULTS)/5_4_eco_hold.odb
	rm -f $@
	cp $(RESULTS)/5_4_eco_hold.odb $(RESULTS)/5_1_grt.odb
	cp $(RESULTS)/5_4_eco_hold.def $(RESULTS)/5_1_grt.def
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/macro_guides.tcl RUN_LOG_NAME_STEM=5_4_eco_macro_guides
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/load_guides.tcl RUN_LOG_NAME_STEM=5_4_eco_load_guides
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc MAX_REPAIR_ANTENNAS_ITER_DRT=$(ECO_ANTENNA_ROUNDS) \
	  DETAILED_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION)
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_report ECO_STEP=report CORNERS=slow
	touch $@

final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/5_4_eco.done
	$(ORFS) do-finish
	$(ORFS) do-gds

# seal ring and density fill on the flow's GDS; the sign-off reads this one
gds: $(RESULTS)/hte_chip.gds

$(RESULTS)/hte_chip.gds: $(RESULTS)/6_final.gds flow/scripts/seal_fill.py
	KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz \
	  -r flow/scripts/seal_fill.py -rd input=$< -rd output=$@ -rd topcell=hte_chip -rd threads=4

# hand-off views of a finished run:
#   make views VIEWS_FROM=<results folder> SPEF_DIR=<sign-off parasitics> RUN_NAME=<run>
VIEWS_FROM ?= $(RESULTS)
RUN_NAME ?= a local build
SPEF_DIR ?= build/signoff/hte_chip/parasitics
KIT_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
LIBS_slow_1p08V_125C = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach macro,$(MACROS),$(KIT_LIBS)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
LIBS_typ_1p20V_25C = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach macro,$(MACROS),$(KIT_LIBS)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
# the kit's SRAM fast view is characterised at -55 C and stands in for -40 C
LIBS_fast_1p32V_m40C = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(foreach macro,$(MACROS),$(KIT_LIBS)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
export LIBS_slow_1p08V_125C LIBS_typ_1p20V_25C LIBS_fast_1p32V_m40C
VIEWS_OPENROAD = openroad -no_splash -exit -threads 2 flow/scripts/views.tcl

# Views are read from a finished run and rebuild nothing; the GDS is the one that make gds
# sealed and filled, and the SPEF is the sign-off's extraction of the same database.
views:
	for file in $(VIEWS_FROM)/6_final.odb $(VIEWS_FROM)/hte_chip.gds \
	    $(foreach corner,$(VIEW_CORNERS),$(SPEF_DIR)/$(corner).spef); do \
	  test -f $$file || { echo "views: $$file is missing"; exit 1; }; \
	done
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/work
	cp $(VIEWS_FROM)/hte_chip.gds $(VIEWS)/hte_chip.gds
	export VIEWS_DB=$(VIEWS_FROM)/6_final.odb VIEWS_DIR=$(VIEWS) VIEWS_WORK=$(VIEWS)/work
	VIEWS_STEP=abstract VIEWS_LIBS="$(LIBS_slow_1p08V_125C)" $(VIEWS_OPENROAD) > $(VIEWS)/work/abstract.log 2>&1
	for mode in func shift capture mbist; do \
	  VIEWS_STEP=sdc VIEWS_MODE=$$mode VIEWS_LIBS="$(LIBS_slow_1p08V_125C)" \
	    $(VIEWS_OPENROAD) > $(VIEWS)/work/sdc_$$mode.log 2>&1; \
	done
	# One session per corner: with several corners loaded, write_timing_model merges the
	# clock-to-output times of all of them.
	for corner in $(VIEW_CORNERS); do \
	  libs=LIBS_$$corner; \
	  cp $(SPEF_DIR)/$$corner.spef $(VIEWS)/hte_chip_$$corner.spef; \
	  VIEWS_STEP=model VIEWS_CORNER=$$corner VIEWS_LIBS="$${!libs}" \
	    VIEWS_SPEF=$(VIEWS)/hte_chip_$$corner.spef $(VIEWS_OPENROAD) > $(VIEWS)/work/model_$$corner.log 2>&1; \
	done
	$(MAKE) pad-map
	python3 scripts/check_views.py $(VIEWS) --table $(VIEWS)/hte_chip_port_timing.csv | tee $(VIEWS)/check.log

# the port timing table of doc/integration.rst from the same view set (RUN_NAME: the run's name, as e8)
port-table:
	python3 scripts/port_table.py $(VIEWS)/hte_chip_port_timing.csv doc/integration.rst $(RUN_NAME)

# pad map of the same run, into the documents and the view set
pad-map:
	mkdir -p $(VIEWS)
	python3 scripts/pad_map.py --db $(VIEWS_FROM)/6_final.odb --run "$(RUN_NAME)" \
	  --rst doc/pad_map.rst --csv $(VIEWS)/hte_chip_pads.csv

# pictures of a finished run for its record: the routed layout and the floorplan
PICTURES = build/pictures
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
PICTURE_LEFS = $(PLATFORM_LEF)/sg13g2_tech.lef $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(KIT_LIBS)/sg13g2_io/lef/sg13g2_io.lef $(PLATFORM_LEF)/bondpad_70x70.lef \
  $(foreach macro,$(MACROS),$(KIT_LIBS)/sg13g2_sram/lef/$(macro).lef)

# The scan chain report is taken from the run that RESULTS names, which may not be this build.
pictures:
	mkdir -p $(PICTURES)
	klayout -b -r flow/scripts/layout_image.py -rd layout=$(RESULTS)/6_final.def \
	  -rd lefs="$(PICTURE_LEFS)" -rd png=$(PICTURES)/layout.png
	openroad -python -no_splash -exit scripts/floorplan_image.py $(RESULTS)/6_final.odb \
	  $(PICTURES)/floorplan.png --stitch-report $(subst /results/,/reports/,$(RESULTS))/scan_chains.rpt

# the whole sign-off: rebuild from the checkout, then the command and the project's own scripts
signoff: gds
	signoff run signoff/hte_chip.toml -j 8
	$(MAKE) own-checks

own-checks:
	python3 scripts/scan_shift_sim.py $(RESULTS)/6_final.odb --stitch-report $(REPORTS)/scan_chains.rpt
	python3 scripts/xcheck_sim.py $(RESULTS)/6_final.odb
	python3 scripts/clock_report.py $(RESULTS)/6_final.odb --macros 9 \
	  --spef-slow $(SPEF_DIR)/slow_1p08V_125C.spef --spef-fast $(SPEF_DIR)/fast_1p32V_m40C.spef
	python3 scripts/utilization.py $(RESULTS)/2_floorplan.odb
	openroad -python -no_splash -exit scripts/top_layer_check.py $(RESULTS)/6_final.odb
	$(MAKE) wide-spacing

# the wide-line spacing rules on the sealed GDS that the sign-off reads
WIDE_FROM ?= $(RESULTS)
wide-spacing:
	mkdir -p build/wide_spacing
	python3 scripts/wide_spacing.py $(WIDE_FROM)/hte_chip.gds --report build/wide_spacing/report.lyrdb

# power and IR drop of the scan shift workload; the [[inserted]] hold on test_mode would keep
# the netlist simulation out of SCAN_MODE, so a copy of the configuration leaves it out
shift-power:
	mkdir -p build/signoff
	python3 -c "import re,sys; t=open('signoff/hte_chip.toml').read(); print('name = \"hte_chip_shift\"\n' + re.sub(r'\[\[inserted\]\]\n(?:[^\n]+\n)+\n', '', t, count=1), end='')" > build/signoff/hte_chip_shift.toml
	! grep -q '^\[\[inserted\]\]' build/signoff/hte_chip_shift.toml
	signoff run build/signoff/hte_chip_shift.toml -j 4 -D power_mode=shift \
	  -D "power_run=test=scan_shift +period_ns=10" --only power,ir --out build/signoff/shift

# The kit's antenna deck on the sealed GDS, for the I/O cells' inputs that the sign-off's antenna
# check leaves out (their LEF has no gate area). The deck is made at run time from the kit's own,
# in the stricter form that the sign-off's notes give: a diode counts only where the layers below
# the judged metal join it. scripts/antenna_deck.py places each marker and fails on one in an I/O
# cell. About 26 minutes on three threads (run e7).
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS ?= 3
ANTENNA_FROM ?= $(RESULTS)
antenna-deck:
	test -f $(ANTENNA_FROM)/hte_chip.gds && test -f $(ANTENNA_FROM)/6_final.odb
	mkdir -p build/antenna
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > build/antenna/strict.drc
	test $$(diff $(ANTENNA_DECKS)/antenna.drc build/antenna/strict.drc | grep -c '^>') -eq 4
	rm -f build/antenna/antenna.lyrdb
	klayout -b -r build/antenna/strict.drc -rd input=$(ANTENNA_FROM)/hte_chip.gds -rd topcell=hte_chip \
	  -rd report=$(CURDIR)/build/antenna/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) > build/antenna/deck.log 2>&1
	openroad -python -no_splash -exit scripts/antenna_deck.py build/antenna/antenna.lyrdb \
	  $(ANTENNA_FROM)/6_final.odb | tee build/antenna/report.txt

# drop maps of both rails from the last whole sign-off's IR analysis
ir-maps:
	mkdir -p build/pictures
	python3 scripts/ir_map.py build/signoff/hte_chip/ir/VDD.voltage.csv build/pictures/ir_vdd.png
	python3 scripts/ir_map.py build/signoff/hte_chip/ir/VSS.voltage.csv build/pictures/ir_vss.png --ground

# scan, memory BIST and TAP simulations on the final netlist, back-annotated at each corner
# with SDF from the sign-off SPEF; point SIM_NETLIST and SIM_SPEF at another run to simulate it
SIM_NETLIST ?= $(RESULTS)/6_final.v
SIM_SPEF ?= build/signoff/hte_chip/parasitics
SIM_CORNERS ?= slow fast
SIM_WORK ?= build/netlist_sims
NETLIST_SIM = python3 scripts/netlist_sim.py --netlist $(SIM_NETLIST) --spef-dir $(SIM_SPEF) --work $(SIM_WORK)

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
