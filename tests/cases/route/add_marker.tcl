# a routed database with one spacing marker added, for the router marker check to refuse
read_db $::env(DATABASE)
set block [ord::get_db_block]
set category [$block findMarkerCategory DRC]
if {$category eq "NULL"} {
  set category [odb::dbMarkerCategory_createOrReplace $block DRC]
}
set kind [odb::dbMarkerCategory_createOrGet $category "Metal Spacing"]
set marker [odb::dbMarker_create $kind]
$marker addShape [odb::Rect x 1000 1000 1100 1040]
$marker setTechLayer [[ord::get_db_tech] findLayer M3]
write_db $::env(BAD_DATABASE)
