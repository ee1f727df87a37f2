# the router keeps what it could not clear as markers in the database; a database without that record has
# not been through detailed routing and is refused
read_db $::env(DATABASE)
set block [ord::get_db_block]

set category [$block findMarkerCategory DRC]
if {$category eq "NULL"} {
  puts "check_route_markers: FAIL $::env(DATABASE) holds no record of detailed routing"
  exit 1
}

set count [$category getMarkerCount]
foreach kind [$category getMarkerCategories] {
  set layers {}
  foreach marker [$kind getAllMarkers] {
    set layer [$marker getTechLayer]
    if {$layer ne "NULL"} {
      dict incr layers [$layer getName]
    }
  }
  puts "check_route_markers: [$kind getName]: [$kind getMarkerCount] ([join [lmap {name n} $layers {string cat "$n on $name"}] {, }])"
}

if {$count > 0} {
  puts "check_route_markers: FAIL $count router markers"
  exit 1
}
puts "check_route_markers: PASS no router markers"
