# OpenSTA side of scripts/check_views.py. Prints one line per figure and "end" when done.
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

switch $::env(CHECK_STEP) {
  netlist {
    puts "instances [llength [get_cells *]]"
  }

  sdc {
    read_sdc $::env(CHECK_SDC)
    foreach clock [get_clocks *] {
      puts "clock [get_name $clock] [get_property $clock period]"
    }
  }

  timing {
    foreach port [get_ports *] {
      puts "port [get_full_name $port] [get_property $port direction]"
    }

    # the func constraints as the model was written from them (check_views.py)
    read_sdc $::env(CHECK_SDC)
    read_spef $::env(CHECK_SPEF)
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]
    unset_timing_derate
    set clock_pins {}
    foreach clock [get_clocks *] {
      foreach source [get_property $clock sources] {
        lappend clock_pins [get_full_name $source]
        set edges [lmap time [$clock waveform] {sta::time_sta_ui $time}]
        puts "clock [get_name $clock] [get_full_name $source] $edges"
      }
    }

    # clock to output at the constrained load, per launching clock edge
    foreach port [get_ports -filter "direction == output" *] {
      set name [get_full_name $port]
      sta::with_output_to_variable report "report_arrival -digits 5 \[get_ports {$name}\]"
      foreach line [split $report "\n"] {
        if {[regexp {^\((\S+) (\S)\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock edge rmin rmax fmin fmax]} {
          puts "arrival $name $clock $edge $rmin $rmax $fmin $fmax"
        }
      }
    }

    # setup and hold from each input, as the model defines them: the port switches at time 0
    # and the margin is its arrival at the register less the clock latency there, plus the
    # register's own check
    sta::set_use_default_arrival_clock 1
    foreach port [get_ports -filter "direction == input" *] {
      set name [get_full_name $port]
      if {$name in $clock_pins} {
        continue
      }
      set_input_delay 0 $port
      foreach from {-rise_from -fall_from} edge {rise fall} {
        set ends [find_timing_paths $from $port -path_delay min_max -group_path_count 1000000 \
          -endpoint_path_count 1]
        foreach end $ends {
          set clock [$end target_clk]
          if {$clock eq "NULL" || $clock eq ""} {
            continue
          }
          set arrival [$end data_arrival_time]
          set latency [$end target_clk_delay]
          set margin [$end margin]
          if {[$end min_max] eq "max"} {
            puts "check $name $edge [get_name $clock] [[$end target_clk_edge] transition] setup [expr {($arrival - $latency + $margin) * 1e9}]"
          } else {
            puts "check $name $edge [get_name $clock] [[$end target_clk_edge] transition] hold [expr {($latency - $arrival + $margin) * 1e9}]"
          }
        }
      }
      unset_input_delay $port
    }

    # the model itself, as a second library beside the design
    read_liberty $::env(CHECK_MODEL)
    foreach pin [get_lib_pins */$::env(CHECK_TOP)/*] {
      puts "model_port [get_name $pin] [get_property $pin direction]"
    }
  }
}
puts "end"
