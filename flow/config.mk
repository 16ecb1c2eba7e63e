export DESIGN_NAME = hte_chip
export DESIGN_NICKNAME = hte_chip
export PLATFORM = ihp-sg13g2

# The flow runs from the repository root, where the SDC files source their shared part.
HTE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
HTE_ROOT := $(abspath $(HTE_FLOW)/..)
ifneq ($(abspath flow),$(HTE_FLOW))
  $(error run the flow from the repository root: make -f $$FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk)
endif
export HTE_FLOW

export NUM_CORES ?= 4

# kit views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
IO_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
STDCELL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
HTE_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach macro,$(HTE_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(HTE_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# The kit ships the SRAMs' fast view at -55 C only, which stands in for the -40 C corner.
export SLOW_LIB_FILES = $(STDCELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach macro,$(HTE_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(STDCELL_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(IO_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(foreach macro,$(HTE_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(STDCELL_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(IO_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach macro,$(HTE_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export VERILOG_FILES ?= $(HTE_ROOT)/rtl/hte_pkg.sv \
  $(filter-out %/hte_pkg.sv,$(sort $(wildcard $(HTE_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(HTE_FLOW)/scripts/synth_memories.tcl
export SDC_FILE = $(HTE_FLOW)/hte_chip_func.sdc
export HTE_SDC_FILE = $(SDC_FILE)
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export DONT_USE_CELLS += sg13g2_IOPad*

# Each lane's CxtVLC tables are case statements (4096 x 14 bits) that map to logic, not RAMs.
export SYNTH_MEMORY_MAX_BITS = 57344

# Core side from 52% utilization of cells and SRAMs. With one lane the SRAMs take
#   6 x 784.48 x 191.34 + 2 x 416.64 x 118.78 + 702.83 x 136.97 = 1,095,858 um2.
# The cells take 869,653 um2 once ABC's buffers are removed and the flops are scan flops, so
#   core = 1,965,511 um2 / 0.52 = 3.780 mm2, side = 1.944 mm.
export HTE_CORE_SIDE ?= 1944
export HTE_UTILIZATION = 52

# Between the core and the die edge: seal ring 70, bond pad 70, pad 180 and 30 for the
# core ring. The core origin is rounded up to the site grid (0.48 x 3.78) so that cells sit
# on the routing tracks, and the die is square.
HTE_CORE_GEOMETRY := $(shell python3 $(HTE_FLOW)/scripts/core_geometry.py $(HTE_CORE_SIDE))
ifneq ($(words $(HTE_CORE_GEOMETRY)),5)
  $(error core_geometry.py gave no core box for a side of $(HTE_CORE_SIDE))
endif
export DIE_AREA = 0 0 $(word 1,$(HTE_CORE_GEOMETRY)) $(word 1,$(HTE_CORE_GEOMETRY))
export CORE_AREA = $(wordlist 2,5,$(HTE_CORE_GEOMETRY))

# floorplan
export PRE_FLOORPLAN_TCL = $(HTE_FLOW)/scripts/keep_cells.tcl
export FOOTPRINT_TCL = $(HTE_FLOW)/scripts/pad_ring.tcl
export MAKE_TRACKS = $(HTE_FLOW)/scripts/tracks.tcl
export FASTROUTE_TCL = $(HTE_FLOW)/scripts/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(HTE_FLOW)/scripts/macro_place.tcl
export MACRO_PLACE_HALO = 20 20
export TAPCELL_TCL = $(HTE_FLOW)/scripts/rows.tcl
export PDN_TCL = $(HTE_FLOW)/scripts/power_grid.tcl
export DONT_BUFFER_PORTS = 1
export POST_FLOORPLAN_TCL = $(HTE_FLOW)/scripts/scan_replace.tcl
export SKIP_REPORT_METRICS = 1

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(HTE_FLOW)/scripts/port_registers.tcl
export PRE_RESIZE_TCL = $(HTE_FLOW)/scripts/pre_resize.tcl
export POST_RESIZE_TCL = $(HTE_FLOW)/scripts/post_resize.tcl
export POST_GLOBAL_PLACE_TCL = $(HTE_FLOW)/scripts/global_place_post.tcl

# The placement improver finds site alignment faults in a legal placement among the cut rows
# and then stops with "bad optional access", so detailed placement runs without it.
export ENABLE_DPO = 0
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.05

# clock tree
# Clusters of eight sinks and repeaters every 500 um:
# at 100 um the groups' trees were 14 buffers deep and the latest sink came 4.76 ns after the
# pad; at 300 um 4.09 ns and at 500 um 3.49 ns (CTS trials b0, b1 and c2, placement
# parasitics, slow corner; runs/r06_clock_tree.rst). The branches are then balanced against
# each other in post_cts.tcl.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -distance_between_buffers 500
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(HTE_FLOW)/scripts/pre_cts.tcl
export POST_CTS_TCL = $(HTE_FLOW)/scripts/post_cts.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(HTE_FLOW)/scripts/pre_global_route.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
# The route reaches about ten markers by its tenth iteration and then barely moves (run p);
# the rest is left to an ECO on the routed database (runs/r05_detailed_route.rst).
export DETAILED_ROUTE_END_ITERATION = 10
# Antennas are repaired on the global route (global_route_stage.tcl) with a 30% margin on the
# ratio, and after the detailed route for what the estimate missed (43 nets in run n1). One
# round took runs n3 to n5 from about 41 nets to 8; in run n6 a second and third round found
# the same 8, whose diodes the route joins above the long segment at the gate, and changed
# nothing. In run e5 the first round left 7, four of which had no diode at the failing pin:
# the round's own reroute made them. A second round gives those their diodes.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# final report
# The flow's own drop analysis stops with a segmentation fault on run n3's database; the
# sign-off's IR check is the judge, so the final report leaves it out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
