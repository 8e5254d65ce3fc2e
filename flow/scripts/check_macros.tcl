# Macro placement check

# Stop unless every macro is placed, fixed, inside the core and clear of the others
set block [ord::get_db_block]
set core [$block getCoreArea]
set boxes {}
set errors 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  if {$status ni {FIRM LOCKED COVER}} {
    puts "Error: macro $name is $status, not placed by the floorplan script"
    incr errors
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "Error: macro $name lies outside the core"
    incr errors
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      puts "Error: macros $name and $other overlap"
      incr errors
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  puts "Macro $name at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst getOrient]"
}
if {$errors} {
  error "Macro check: $errors errors"
}
