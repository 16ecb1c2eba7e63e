# scan flops in place of plain ones, ahead of the power grid
# A mux-D scan flop has two more pins than its plain twin, so odb cannot swap the master in
# place: each flop is rebuilt under its own name with the same nets. Flops of the TAP, the shift
# phase counter, the reset synchronizers and the smp_ready offset register, which the clock pad
# drives directly, stay plain.

set scan_block [ord::get_db_block]
set scan_db [ord::get_db]

set scan_twin [dict create \
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1 \
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2]

set unscanned_patterns {*u_tap.* *u_tap/* *phase_reg* *u_rst_sync* *u_ingest.smp_ready*}

# scan enable from the core's own kept gate
set scan_enable_net ""
foreach inst [$scan_block getInsts] {
  if {[string match "*u_scan_enable*" [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set scan_enable_net [$iterm getNet]
      }
    }
  }
}
if {$scan_enable_net eq ""} {
  utl::error FLW 901 "scan_replace: no net driven by the u_scan_enable cell"
}

set replaced 0
set kept 0
foreach inst [$scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} {
    continue
  }
  set name [$inst getName]
  set plain 0
  foreach pattern $unscanned_patterns {
    if {[string match $pattern $name]} {
      set plain 1
    }
  }
  if {$plain} {
    incr kept
    continue
  }

  # rebuild under the same name
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set twin [$scan_db findMaster [dict get $scan_twin $master_name]]
  $inst rename "${name}_plain"
  set scan_inst [odb::dbInst_create $scan_block $twin $name]
  if {[$inst isPlaced]} {
    set location [$inst getLocation]
    $scan_inst setLocation [lindex $location 0] [lindex $location 1]
    $scan_inst setOrient [$inst getOrient]
    $scan_inst setPlacementStatus PLACED
  }
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }

  # chain input held on the enable until stitching after global placement
  [$scan_inst findITerm SCE] connect $scan_enable_net
  [$scan_inst findITerm SCD] connect $scan_enable_net
  incr replaced
}

utl::info FLW 902 "scan_replace: $replaced flops made scan flops, $kept left plain"
