# Each mode file defines core_clk and sets core_clocks (core_clk and any group clocks) before
# it sources this file from the repository root.

# port clocks
create_clock -name smp_clk -period 10.0 [get_ports smp_clk]
create_generated_clock -name out_clk -source [get_ports smp_clk] -divide_by 1 [get_ports out_clk]
create_clock -name tck -period 50.0 [get_ports tck]
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]

set_clock_uncertainty -setup 0.30 [get_clocks {smp_clk out_clk}]
set_clock_uncertainty -setup 1.50 [get_clocks tck]
set_clock_uncertainty -setup 3.00 [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# test mode
# test_mode and extest leave the TAP through kept buffers, so each mode holds their outputs.
proc hold_test_mode {test_mode extest} {
  set_case_analysis $test_mode [get_pins u_core.u_test_mode.u_cell/X]
  set_case_analysis $extest [get_pins u_core.u_extest.u_cell/X]
}

# Each mode also holds the TAP's instruction register at the instruction it runs under, which
# keeps the boundary register's captures of the asynchronous pins out of timing. A bit that
# resets to 1 is mapped to a reset flop with inverted storage (its name ends in 1_ or 1P_), so
# its Q pin takes the inverse. SAMPLE on a running part captures the asynchronous pins as any
# boundary register does, untimed.
proc hold_instruction {code} {
  set bits 0
  foreach cell [get_cells -hierarchical *u_tap*] {
    set name [get_full_name $cell]
    if {![regexp {u_tap[./]ir(?:_reg)?\[(\d)\]} $name -> bit]} {
      continue
    }
    set value [expr {($code >> $bit) & 1}]
    if {[regexp {\$_[A-Z]+_[PN]+1[PN]?_$} $name]} {
      set value [expr {1 - $value}]
    }
    set_case_analysis $value [get_pins -of_objects $cell -filter "lib_pin_name == Q"]
    incr bits
  }
  if {$bits != 4} {
    error "found $bits of the 4 instruction register bits"
  }
}

# unselected scan flop inputs
# The scan flops' Liberty checks setup and hold on both D and SCD whatever SCE holds, so OpenSTA
# times the input that the flop's own mux ignores. Each flop's next state is SCE ? SCD : D.
# This returns the pins that a mode's held scan_en deselects, SCD for 0 and D for 1, once it
# has read that value on the SCE pin of every scan flop under the mode's case analysis; any
# other value stops the SDC.
proc unselected_scan_inputs {scan_enable} {
  set unselected [expr {$scan_enable ? "D" : "SCD"}]
  set pins {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdfrbpq_*"] {
    set enable [get_pins -of_objects $cell -filter "lib_pin_name == SCE"]
    if {[sta::pin_sim_logic_value $enable] ne $scan_enable} {
      error "[get_full_name $enable] is not held at $scan_enable"
    }
    lappend pins [get_pins -of_objects $cell -filter "lib_pin_name == $unselected"]
  }
  if {[llength $pins] == 0} {
    error "no scan flops found"
  }
  return $pins
}


# TAP
set_input_delay -clock tck -max 20.0 [get_ports {tms tdi}]
set_input_delay -clock tck -min 0.0 [get_ports {tms tdi}]
set_output_delay -clock tck -max 20.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]

# trst_n clears the TAP asynchronously; its release gets the TAP pins' 40% of the period.
set_input_delay -clock tck 0.0 [get_ports trst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# SPI
set_input_delay -clock spi_sclk -max 45.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sclk -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock spi_sclk -max 45.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# SPI pins, SCLK included, are sampled as data by core_clk synchronizers. The bound covers
# the 45 ns input budget plus 5 ns to the first stage, so every pin's sample trails the
# pin by less than half an SCLK period.
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks spi_sclk] -to $core_clocks
set_false_path -hold -from [get_clocks spi_sclk] -to $core_clocks

# MISO is launched in core_clk some cycles after the synchronized SCLK fall. The bound leaves
# 10 ns from its register to the pin after the 45 ns output budget.
set_max_delay 55.0 -ignore_clock_latency -from $core_clocks -to [get_ports spi_miso]
set_false_path -hold -from $core_clocks -to [get_ports spi_miso]

# clock domain crossings
# The sample and output FIFOs pass Gray-coded pointers and the block handshakes pass single
# levels through two-flop synchronizers. Each bit must reach its first stage within one
# period of the faster clock, so a pointer never shows two changes in one sample.
set_max_delay 8.0 -ignore_clock_latency -from $core_clocks -to [get_clocks smp_clk]
set_false_path -hold -from $core_clocks -to [get_clocks smp_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks smp_clk] -to $core_clocks
set_false_path -hold -from [get_clocks smp_clk] -to $core_clocks

# The MBIST request and status cross between tck and core_clk through synchronizers. One
# core period bounds both directions.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks tck] -to $core_clocks
set_false_path -hold -from [get_clocks tck] -to $core_clocks
set_max_delay 8.0 -ignore_clock_latency -from $core_clocks -to [get_clocks tck]
set_false_path -hold -from $core_clocks -to [get_clocks tck]
