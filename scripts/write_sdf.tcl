foreach library $::env(SDF_LIBS) {
  read_liberty $library
}
read_verilog $::env(SDF_NETLIST)
link_design hte_chip

# The delays hardly depend on the mode, so the functional constraints serve every simulation.
read_sdc $::env(SDF_SDC)
set_propagated_clock [all_clocks]

if {$::env(SDF_SPEF) ne ""} {
  read_spef $::env(SDF_SPEF)
}

write_sdf -digits 4 -no_timestamp $::env(SDF_OUT)
