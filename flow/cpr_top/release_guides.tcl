# The guides hold for global placement alone, so that repair buffers and
# legalization are free to use any row.
set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
  incr released
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "guides: $released released"

# port buffers onto their pins, where repair takes over the wire behind them
set property [odb::dbStringProperty_find $block port_buffers]
if {$property eq "NULL"} {
  error "no port buffers were recorded with the guides"
}
set core [$block getCoreArea]
set farthest 0
foreach name [$property getValue] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] == 0} continue
    lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found pin_x pin_y
    set master [$inst getMaster]
    set x [expr {min(max($pin_x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($pin_y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    lassign [$inst getLocation] old_x old_y
    set farthest [expr {max($farthest, abs($old_x - $x) + abs($old_y - $y))}]
    $inst setLocation $x $y
  }
}
unset_dont_touch [get_cells [$property getValue]]
puts [format "guides: %d port buffers moved onto their pins, the farthest by %.1f um" \
  [llength [$property getValue]] [expr {$farthest / double([$block getDbUnitsPerMicron])}]]
odb::dbProperty_destroy $property
