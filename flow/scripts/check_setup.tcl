set block [ord::get_db_block]

# constraints: every endpoint timed, every clock defined
set report $::env(REPORTS_DIR)/3_check_setup.rpt
check_setup -verbose > $report
set stream [open $report]
set findings [string trim [read $stream]]
close $stream
if {$findings ne ""} {
  utl::error FLW 820 "check_setup is not clean, see $report"
}

# supplies: every supply pin on a net, and each net in one piece. Cells are not on their rows
# until legalization, so the grid is checked as a floorplan.
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
      utl::warn FLW 821 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}
if {$floating > 0} {
  utl::error FLW 822 "$floating supply pins are on no net"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals -floorplanning
}

# macros: fixed, inside the core and clear of each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    utl::error FLW 823 "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 824 "macro [$inst getName] leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 825 "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

report_worst_slack -max
report_tns
