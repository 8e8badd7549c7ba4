read_db $::env(EXPORT_DB)

if {[info exists ::env(EXPORT_DEF)]} {
  write_def $::env(EXPORT_DEF)
}
if {[info exists ::env(EXPORT_VERILOG)]} {
  write_verilog $::env(EXPORT_VERILOG)
}
if {[info exists ::env(EXPORT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(EXPORT_LEF)
}
