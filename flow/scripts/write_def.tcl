# Writes HTE_ODB as DEF to HTE_DEF.
foreach name {HTE_ODB HTE_DEF} {
  if {![info exists ::env($name)]} {
    puts stderr "write_def: $name is not set"
    exit 1
  }
}
if {![file exists $::env(HTE_ODB)]} {
  puts stderr "write_def: no database at $::env(HTE_ODB)"
  exit 1
}
read_db $::env(HTE_ODB)
write_def $::env(HTE_DEF)
