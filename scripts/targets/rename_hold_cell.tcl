# Bad input for cells.tcl: one inserted hold cell under a name that no counting rule takes

source [file join [file dirname [info script]] common.tcl]

read_db [readable_file ODB [setting ODB]]
set block [ord::get_db_block]

# A listed cell if the level has one, else any counted hold cell
set chosen ""
foreach pattern {{^hold_listed_?\d*$} {^hold(_fix)?_?\d*$}} {
  foreach inst [$block getInsts] {
    if { [regexp $pattern [lindex [split [$inst getName] "/."] end]] } {
      set chosen $inst
      break
    }
  }
  if { $chosen ne "" } {
    break
  }
}
if { $chosen eq "" } {
  cannot_judge "no hold cell in [setting ODB] to rename"
}

set old [$chosen getName]
$chosen rename hold_unlisted1
puts "INFO renamed $old to hold_unlisted1"
write_db [setting OUT]
