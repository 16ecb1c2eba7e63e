# Repair on the routed database, run with 'make run RUN_SCRIPT=...' after the detailed route.
# Timing and design repair on extracted parasitics, then an incremental route of the nets that
# the repair touched; the rest of the wiring stays as it is. The paths to the forwarded out_clk
# are left out of repair for the reason given in post_cts.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set_false_path -to [get_clocks out_clk]
source $::env(HTE_FLOW)/scripts/clock_balance.tcl

# each signal net's pins, to find afterwards the nets whose pins changed or moved
proc eco_net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation][$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

proc eco_extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco.spef
  read_spef $::env(RESULTS_DIR)/5_4_eco.spef
}

remove_fillers
set before [eco_net_pins]
eco_extract
report_worst_slack -max
report_worst_slack -min

# The out_clk echo must leave ahead of the output data by more than the pad's rise-fall
# difference (see hte_balance_smp_ports); a database built before that step gets its delay cell.
set mux_pin [[$block findInst u_core.u_clkrst.u_egress_clock_mux_port.u_cell] findITerm A0]
set driver ""
foreach iterm [[$mux_pin getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
if {![string match clkbuf_balance_* [$driver getName]]} {
  set ::hte_balance_cells 1000
  hte_insert_delay $mux_pin sg13g2_dlygate4sd1_1
  utl::info FLW 950 "eco: delay cell ahead of the output registers' port mux"
}

# a database built before the clone of a split clock buffer stood beside it (clock_balance.tcl)
set moved 0
foreach clone [$block getInsts] {
  if {[regexp {^(.*)_split$} [$clone getName] -> original]} {
    set inst [$block findInst $original]
    if {$inst ne "NULL" && [$clone getLocation] ne [$inst getLocation]} {
      $clone setLocation {*}[$inst getLocation]
      incr moved
    }
  }
}
utl::info FLW 952 "eco: $moved split clock buffers moved beside their twins"

global_route -start_incremental
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
repair_clock_nets
repair_design -match_cell_footprint
repair_timing -setup -setup_margin 0.05 -match_cell_footprint
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint
source $::env(HTE_FLOW)/scripts/scan_hold.tcl
hte_scan_hold_repair
read_sdc $::env(HTE_SDC_FILE)
set_propagated_clock [all_clocks]
set_false_path -to [get_clocks out_clk]
detailed_placement
check_placement -verbose

# The router cannot read back its own wires that end on an off-grid macro or pad pin with an
# extension (DRT-1010, "unsupported non-orthogonal wire", on 2,219 such nets of run n1), so
# every net on a macro or a pad is routed again too.
proc eco_on_macro {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master isPad]} {
      return 1
    }
  }
  return 0
}
set after [eco_net_pins]
set touched 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins
    || [eco_on_macro [$block findNet $name]]} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
utl::info FLW 951 "eco: $touched nets rerouted"
global_route -end_incremental

set_thread_count $::env(NUM_CORES)
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 10 -verbose 1]
detailed_route {*}$route_args

# Antennas of the detailed route. The repair on the global route estimates them and missed 43
# nets in run n1; here the diodes go beside the gates of the nets that still break the rule, and
# the router joins them in one more incremental pass. Two rounds at most.
for {set round 1} {$round <= 2 && [check_antennas]} {incr round} {
  repair_antennas -iterations 1
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
unset_path_exceptions -to [get_clocks out_clk]

eco_extract
report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
