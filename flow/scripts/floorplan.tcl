source $::env(FLOW_SCRIPTS)/pin_plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row [expr {[$site getHeight] / double($dbu)}]
set column [expr {[$site getWidth] / double($dbu)}]

set channel [open $::env(SCAN_TWIN_FILE)]
array set scan_twin [string map {\n " "} [read $channel]]
close $channel

# Cell area as it will be after the scan swap, which follows the floorplan,
# macros apart.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[info exists scan_twin([$master getName])]} {
    set master [[ord::get_db] findMaster $scan_twin([$master getName])]
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $master
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(OUTLINE_UTILIZATION)}]

# The width is the least that holds the pins of the south and north edges,
# or that of a given aspect (height over width) if that is wider.
set width [expr {max([pin_span south], [pin_span north])}]
if {[info exists ::env(OUTLINE_ASPECT)]} {
  set width [expr {max($width, sqrt($core_area / $::env(OUTLINE_ASPECT)))}]
}
set width [expr {ceil($width / $column - 1e-9) * $column}]
set height [expr {max($core_area / $width, [pin_span west], [pin_span east])}]
set height [expr {ceil($height / $row - 1e-9) * $row}]

# Once the outline is frozen, the level above is built around it, so the
# frozen core stands as long as it holds what the derivation asks for.
if {[info exists ::env(OUTLINE_CORE)]} {
  lassign $::env(OUTLINE_CORE) frozen_width frozen_height
  puts [format "outline: derived core %.2f x %.2f um, frozen core %.2f x %.2f um" $width $height $frozen_width $frozen_height]
  if {$width > $frozen_width + 1e-6 || $height > $frozen_height + 1e-6
      || $frozen_width * $frozen_height < $core_area - 1e-6} {
    error "the derived core ($width x $height um, [format %.1f $core_area] um2) exceeds the frozen core ($frozen_width x $frozen_height um)"
  }
  set width $frozen_width
  set height $frozen_height
}

foreach master [lsort -unique $macros] {
  set macro_width [expr {[$master getWidth] / double($dbu)}]
  set macro_height [expr {[$master getHeight] / double($dbu)}]
  if {$macro_height > $height || $macro_width >= $width} {
    error "macro [$master getName] ($macro_width x $macro_height um) does not fit a core of $width x $height um"
  }
}

set margin $::env(CORE_MARGIN)
set ::env(DIE_AREA) [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set ::env(CORE_AREA) [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%.1f um2, %.1f%% used, aspect %.2f)" \
  $cell_area $macro_area $width $height [expr {$width * $height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}] [expr {$height / $width}]]
