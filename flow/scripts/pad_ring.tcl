# pad order per edge, south to north and west to east
set west_pads {
  smp_clk smp_ready smp_valid
  smp_data_13 smp_data_12 smp_data_11 smp_data_10 smp_data_9 smp_data_8 smp_data_7
  vss_west vdd_west
  smp_data_6 smp_data_5 smp_data_4 smp_data_3 smp_data_2 smp_data_1 smp_data_0
  rst_n core_clk
}
set south_pads {
  smp_data_14 smp_data_15 smp_data_16 smp_data_17 smp_data_18 smp_data_19 smp_data_20
  smp_data_21 smp_data_22
  vdd_south vss_south
  smp_data_23 smp_data_24 smp_data_25 smp_data_26 smp_data_27 smp_data_28 smp_data_29
  smp_data_30 smp_data_31
  iovss_south
}
set east_pads {
  iovdd_east
  out_data_0 out_data_1 out_data_2 out_data_3 out_data_4 out_data_5 out_data_6 out_data_7
  out_clk out_valid
  vdd_east vss_east
  out_data_8 out_data_9 out_data_10 out_data_11 out_data_12 out_data_13 out_data_14
  out_data_15
}
set north_pads {
  vdd_north_0 vss_north_0
  tck tms tdi tdo trst_n
  iovdd_north_0 iovss_north_0
  vdd_north_1 vss_north_1
  iovdd_north_1 iovss_north_1
  spi_sclk spi_cs_n spi_mosi spi_miso
  iovdd_north_2 iovss_north_2
  vdd_north_2 vss_north_2
}

proc pad_instances {names} {
  set block [ord::get_db_block]
  set found {}
  foreach name $names {
    set matches {}
    foreach inst [$block getInsts] {
      if {[string match "*u_pad_${name}\[./\]u_cell" [$inst getName]]} {
        lappend matches [$inst getName]
      }
    }
    if {[llength $matches] != 1} {
      utl::error FLW 801 "pad u_pad_$name: [llength $matches] kit cells match"
    }
    lappend found [lindex $matches 0]
  }
  return $found
}

set pad_count 0
foreach side {west south east north} {
  set ${side}_cells [pad_instances [set ${side}_pads]]
  incr pad_count [llength [set ${side}_cells]]
}
set block [ord::get_db_block]
set kit_pads 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    incr kit_pads
  }
}
if {$kit_pads != $pad_count} {
  utl::error FLW 802 "pad ring lists $pad_count pads, the netlist has $kit_pads"
}

# supply pin connections
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# io rows, 140 um in from the die edge behind the bond pads and the seal ring
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $io_offset

# pads spread evenly, so every pad has filler on both sides
place_pads -row IO_WEST {*}$west_cells
place_pads -row IO_SOUTH {*}$south_cells
place_pads -row IO_EAST {*}$east_cells
place_pads -row IO_NORTH {*}$north_cells

place_corners sg13g2_Corner

set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}

connect_by_abutment

# Synthesis leaves a buffer between some output pads and their ports. The pad pin must be
# the port itself, so the buffer and its net go.
foreach name [concat $west_cells $south_cells $east_cells $north_cells] {
  set pad_pin [[$block findInst $name] findITerm pad]
  if {$pad_pin eq "NULL"} {
    continue
  }
  set net [$pad_pin getNet]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne [$pad_pin getInst] && [[$iterm getInst] getMaster] ne "NULL" &&
        [[[$iterm getInst] getMaster] isCore]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {[llength $buffers] != 1 || ![string match sg13g2_buf_* [[[lindex $buffers 0] getMaster] getName]]} {
    utl::error FLW 803 "pad $name reaches its port through [llength $buffers] cells"
  }
  set buffer [lindex $buffers 0]
  set port_net [[$buffer findITerm X] getNet]
  if {[llength [$port_net getBTerms]] != 1} {
    utl::error FLW 804 "pad $name: buffer [$buffer getName] drives no port"
  }
  odb::dbInst_destroy $buffer
  $pad_pin disconnect
  odb::dbNet_destroy $net
  $pad_pin connect $port_net
}

set bondpad_y [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset "5.0 $bondpad_y" \
  [concat $west_cells $south_cells $east_cells $north_cells]

remove_io_rows
global_connect
