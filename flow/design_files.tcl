# prints the RTL file list of a design description, one path a line
package require json

set handle [open [lindex $argv 0]]
set design [json::json2dict [read $handle]]
close $handle

foreach file [dict get $design files] {
  puts $file
}
