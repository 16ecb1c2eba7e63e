# Hand-off views of a final database, one step per session: the die abstract and the netlists,
# the SDC of one mode, or the timing model of one corner. Run from the repository root, where
# the mode files find their shared part.
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
set views $::env(VIEWS_DIR)

switch $::env(VIEWS_STEP) {
  abstract {
    write_abstract_lef -bloat_occupied_layers $views/hte_chip.lef

    # Fill, bond pads, pad-ring corners and fillers are left out of both netlists, as the
    # flow's own final netlist leaves them out. Antenna diodes stay, because the SPEF loads
    # their pins and the timer would drop that load without them.
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
          }
        }
        set type [$master getType]
        if {[regexp {^(COVER|RING|PAD_SPACER|CORE_(FEEDTHROUGH|SPACER|WELLTAP)|ENDCAP)} $type]
            || ($signals == 0 && [get_lib_cells -quiet [$master getName]] eq "")} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $views/hte_chip.v
    write_verilog -include_pwr_gnd -remove_cells $physical $views/hte_chip_pg.v
  }

  sdc {
    set mode $::env(VIEWS_MODE)
    read_sdc flow/hte_chip_$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views/hte_chip_$mode.sdc
  }

  model {
    # The model is written from the func view with two changes. The board driver is dropped,
    # because the timer adds its delay to every clock pin and input and so to every arc.
    # out_clk is left an echo of smp_clk rather than a clock of its own, so that it gets a
    # clock-to-output arc from the smp_clk pin like the data that it forwards.
    set source [open $views/hte_chip_func.sdc]
    set text [string map [list "\\\n" " "] [read $source]]
    close $source
    set work $::env(VIEWS_WORK)/hte_chip_model.sdc
    set model [open $work w]
    foreach line [split $text "\n"] {
      if {[regexp {^set_driving_cell|-name out_clk |get_clocks \{out_clk\}|^set_clock_uncertainty .* out_clk$} $line]} {
        continue
      }
      puts $model $line
    }
    close $model
    read_sdc $work
    read_spef $::env(VIEWS_SPEF)
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]

    # write_timing_model gives every clock-to-output arc a rise and a fall table, also for a
    # transition that no path makes (out_clk only follows its clock edge). Those tables hold
    # no delay, so they are dropped.
    set made {}
    foreach port [all_outputs] {
      # the command runs in a scope of its own, so the port goes in by name
      sta::with_output_to_variable report "report_arrival \[get_ports {[get_full_name $port]}\]"
      foreach line [split $report "\n"] {
        if {[regexp {^\((\S+) (\S)\) r (\S+) f (\S+)} $line -> clock edge rise fall]} {
          set pin [get_full_name [get_property [get_clocks $clock] sources]]
          set type [expr {$edge eq "^" ? "rising_edge" : "falling_edge"}]
          if {$rise ne "---:---"} {
            lappend made "[get_full_name $port] $pin $type rise"
          }
          if {$fall ne "---:---"} {
            lappend made "[get_full_name $port] $pin $type fall"
          }
        }
      }
    }

    set raw $::env(VIEWS_WORK)/hte_chip_$::env(VIEWS_CORNER).lib
    write_timing_model -library_name hte_chip_$::env(VIEWS_CORNER) $raw

    set source [open $raw]
    set lines [split [string trimright [read $source] "\n"] "\n"]
    close $source
    set model [open $views/hte_chip_$::env(VIEWS_CORNER).lib w]
    set timing {}
    foreach line $lines {
      if {[regexp {^\s*pin\("(.+)"\)} $line -> pin]} {
        set port $pin
      }
      if {[regexp {^(\s*)timing\(\) \{} $line -> indent]} {
        set timing [list $line]
        set close "$indent\}"
        continue
      }
      if {$timing eq ""} {
        puts $model $line
        continue
      }
      lappend timing $line
      if {$line ne $close} {
        continue
      }
      set related ""
      set type ""
      foreach entry $timing {
        regexp {related_pin : "(.+)";} $entry -> related
        regexp {timing_type : (\w+);} $entry -> type
      }
      set skip ""
      foreach entry $timing {
        if {$skip ne ""} {
          if {$entry eq $skip} {
            set skip ""
          }
          continue
        }
        if {$type in {rising_edge falling_edge}
            && [regexp {^(\s*)(cell_rise|rise_transition|cell_fall|fall_transition)\(} $entry -> inner table]} {
          set rf [expr {[string match *rise* $table] ? "rise" : "fall"}]
          if {"$port $related $type $rf" ni $made} {
            set skip "$inner\}"
            continue
          }
        }
        puts $model $entry
      }
      set timing {}
    }
    close $model
  }
}
