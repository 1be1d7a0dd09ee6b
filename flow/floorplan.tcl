# Core size of the 4:1 strip

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Sum standard cells and macros of the synthesized netlist
# Count each DFFHQN at the area of its SDFH twin, because the scan swap
# follows the floorplan and would otherwise add 4 to 5 points of utilization.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} [$master getName] -> suffix]} {
    set master [[ord::get_db] findMaster SDFH$suffix]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core at the starting utilization
set utilization 0.52
set aspect 4.0
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# Take the taller of the 4:1 height and the upright command-table macros
# The 84.0 um macros need 312 rows (84.24 um), which binds unless the logic
# grows well past the first estimate.
set ratio_rows [expr {int(ceil(sqrt($core_area / $aspect) / $row_height))}]
set macro_rows 312
set rows [expr {max($ratio_rows, $macro_rows)}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]

# Leave two rows of margin to the die edge for the pins
set margin [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# Report the sizing
puts [format "Floorplan: standard cells %.1f um2 with scan flops, macros %.1f um2" $cell_area $macro_area]
puts [format "Floorplan: core %.3f x %.3f um (%d rows, %d sites), 4:1 height %.2f um" \
  $core_width $core_height $rows $sites [expr {$ratio_rows * $row_height}]]
puts "Floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"
