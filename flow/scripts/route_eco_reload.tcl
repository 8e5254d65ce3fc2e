# Route ECO abstract reload

# Carry a routed database over to the LEF views that the level reads now. A database keeps the
# abstracts of the partitions that it was placed with, and sign-off compares them with the
# partitions' final LEF views. The first session writes the database as DEF, and the second reads
# it back over the current LEF views.
source $::env(SCRIPTS_DIR)/util.tcl

if {$::env(ECO_RELOAD_STEP) eq "write"} {
  # Write the routed database as DEF
  read_db $::env(ECO_RELOAD_INPUT)
  write_def $::env(ECO_RELOAD_DEF)
  puts "Route ECO reload: $::env(ECO_RELOAD_DEF) written"
} else {
  # Read the DEF over the current LEF views
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(ECO_RELOAD_DEF)
  set block [ord::get_db_block]
  puts "Route ECO reload: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
  write_db $::env(ECO_RELOAD_OUTPUT)
  puts "Route ECO reload: $::env(ECO_RELOAD_OUTPUT) written"
}
