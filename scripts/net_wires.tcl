set db_file $::env(NET_WIRES_DB)
if {![file exists $db_file]} {
  error "$db_file is missing"
}
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# routed length of every net that has a wire, in um
set out [open $::env(NET_WIRES) w]
puts $out "block [$block getName]"
set routed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  puts $out [format "%s %.3f" [$net getName] [expr {double([$wire getLength]) / $dbu}]]
  incr routed
}
close $out
puts "net wires: $routed routed nets of [llength [$block getNets]] in [$block getName]"
