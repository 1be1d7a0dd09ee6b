# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc find_macros {pattern master count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 901 "Macros: $count $master instances expected for $pattern, found [llength $found]"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Move a placed macro in x, toward its pin edge, so that an M5 track runs
# just outside the macro beside its pins. The pins are 24 nm squares on M4 at
# the edge. With a track through the pin, the via's M4 enclosure reached the
# macro's own supply stripes, and the router left hundreds of spacing faults
# at one column. place_macro snaps x on its own, so the move comes after it.
proc align_pin_track {inst orientation} {
  set layer [[[ord::get_db] getTech] findLayer M5]
  set tracks [[[ord::get_db_block] findTrackGrid $layer] getGridX]
  set offset [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $offset}]
  set clearance 20
  set box [$inst getBBox]
  if {$orientation in {R0 MX}} {
    set shift [expr {-((([$box xMin] - $clearance - $offset) % $pitch + $pitch) % $pitch)}]
  } else {
    set shift [expr {((-([$box xMax] + $clearance - $offset)) % $pitch + $pitch) % $pitch}]
  }
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $shift}] $y
  $inst setPlacementStatus $status

  # Block the M5 track one pitch inside that one, just within the pin column
  # A via there needs an M4 patch that reaches the ends of the macro's own
  # supply stripes, and the router took it where the outer track was busy.
  set box [$inst getBBox]
  if {$orientation in {R0 MX}} {
    set inner [expr {[$box xMin] - $clearance + $pitch}]
  } else {
    set inner [expr {[$box xMax] + $clearance - $pitch}]
  }
  set half_width [expr {[$layer getWidth] / 2}]
  odb::dbObstruction_create [ord::get_db_block] $layer [expr {$inner - $half_width}] [$box yMin] \
    [expr {$inner + $half_width}] [$box yMax]
}

# Place a macro, stepping it down until it lies in the core and clear of
# the macros placed before it
# place_macro puts the pins on the M4 tracks, which can move a macro up by
# part of a track and over the core edge or its neighbour.
proc put_macro {inst x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set step [expr {double([[[[ord::get_db] getTech] findLayer M4] getPitch]) / $dbu}]
  for {set attempt 0} {$attempt < 8} {incr attempt} {
    if {[$inst isPlaced]} {
      $inst setPlacementStatus PLACED
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -allow_overlap
    set box [$inst getBBox]
    set clear [expr {[$box yMax] <= [$core yMax] && [$box yMin] >= [$core yMin]}]
    foreach other [$block getInsts] {
      if {$other eq $inst || ![[$other getMaster] isBlock] || ![$other isPlaced]} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        set clear 0
      }
    }
    if {$clear} {
      align_pin_track $inst $orientation
      set box [$inst getBBox]
      puts [format "Macros: %-48s %-20s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $orientation]
      return $box
    }
    set y [expr {$y - $step}]
  }
  utl::error FLW 903 "Macros: no legal place for [$inst getName] near $x $y"
}

# Standard-cell area of the instances whose names fit the patterns
proc cell_area {patterns} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        break
      }
    }
  }
  return $area
}

# Find the macros of each unit
set table [find_macros *u_cmd_table* fakeram_256x128 2]
set contexts [find_macros *u_queue_ctx* fakeram7_64x256 1]
set histogram [find_macros *u_latency_hist* fakeregfile_128x64 1]
set fifo [find_macros *u_event_fifo* fakeregfile_128x64 4]
set page_map [find_macros *u_page_map* fakeregfile_128x64 4]
set tag_log [find_macros *u_tag_log* fakeregfile_128x64 2]

lassign [macro_size [lindex $table 0]] table_width table_height
lassign [macro_size [lindex $contexts 0]] context_width context_height
lassign [macro_size [lindex $fifo 0]] file_width file_height

# Size the command-table channel for its registers and compare logic
# It holds at least 15 um, and more if the table's cells need it at 55% density.
set table_cells [cell_area {u_core.u_cmd_table.*}]
set table_channel [expr {max(15.0, $table_cells / (0.55 * $table_height))}]

# Give each column of register files a channel on its pin side
set pin_channel 8.0
set crossing_width [expr {4 * $file_width + 2 * $pin_channel}]
set table_block [expr {2 * $table_width + $table_channel}]

# Share the rest of the strip between core and link by their demand
set utilization 0.52
set core_demand [expr {[cell_area {u_core.* u_apb* u_cor_*}] / $utilization \
  + $context_width * $context_height + $file_width * $file_height - $table_cells / $utilization}]
set link_demand [expr {[cell_area {u_link.* u_lnk_*}] / $utilization + 2 * $file_width * $file_height}]
set free_width [expr {$core_right - $core_left - $table_block - $crossing_width}]
set link_width [expr {$free_width * $link_demand / ($core_demand + $link_demand)}]

# Widen the link region to hold every PCS pin two M5 tracks apart
set pcs_pins 0
foreach bterm [$block getBTerms] {
  if {[string match pcs_* [$bterm getName]] || [string match lnk_* [$bterm getName]]} {
    incr pcs_pins
  }
}
set m5_pitch [expr {double([[[[ord::get_db] getTech] findLayer M5] getPitch]) / $dbu}]
set link_width [expr {max($link_width, 2 * $m5_pitch * $pcs_pins + 8.0)}]
set core_width [expr {$free_width - $link_width}]
if {$core_width < $context_width + 2 * $pin_channel || $link_width < $file_width + 2 * $pin_channel} {
  utl::error FLW 902 [format "Macros: regions too narrow, core %.1f um, link %.1f um" $core_width $link_width]
}

set core_start [expr {$core_left + $table_block}]
set crossing_start [expr {$core_start + $core_width}]
puts [format "Macros: command table %.2f um (channel %.2f), core %.2f um, crossing %.2f um, link %.2f um" \
  $table_block $table_channel $core_width $crossing_width $link_width]

# Place the command table upright at the west edge, pins facing across the channel
put_macro [lindex $table 0] $core_left $core_bottom MY
put_macro [lindex $table 1] [expr {$core_left + $table_width + $table_channel}] $core_bottom R0

# Place the queue contexts flush south beside the table, pins facing the core logic
put_macro [lindex $contexts 0] [expr {$core_start + 1.0}] $core_bottom MY

# Place the histogram flush north, midway through the logic east of the contexts
set logic_start [expr {$core_start + 1.0 + $context_width + $pin_channel}]
set histogram_x [expr {($logic_start + $crossing_start - $file_width) / 2.0}]
put_macro [lindex $histogram 0] $histogram_x [expr {$core_top - $file_height}] MX

# Place the crossing column two high, the upper row mirrored so that both
# rows bring their clock and address pins to the middle channel
# The event FIFO sits back to back, one column facing the core and one the
# page map. Both page-map columns face east, toward the link region.
set upper_y [expr {$core_top - $file_height}]
set columns [list \
  [list $crossing_start [lrange $fifo 0 1] R0 MX] \
  [list [expr {$crossing_start + $file_width}] [lrange $fifo 2 3] MY R180] \
  [list [expr {$crossing_start + 2 * $file_width + $pin_channel}] [lrange $page_map 0 1] MY R180] \
  [list [expr {$crossing_start + 3 * $file_width + 2 * $pin_channel}] [lrange $page_map 2 3] MY R180]]
foreach column $columns {
  lassign $column x pair lower upper
  put_macro [lindex $pair 0] $x $core_bottom $lower
  put_macro [lindex $pair 1] $x $upper_y $upper
}

# Place the tag log two high at the east edge, flush north, pins facing west,
# two halos apart, since abutted their M4 shapes break the spacing rule
set tag_x [expr {$core_right - $file_width}]
set upper_box [put_macro [lindex $tag_log 1] $tag_x $upper_y MX]
put_macro [lindex $tag_log 0] $tag_x [expr {double([$upper_box yMin]) / $dbu - $file_height - 2 * $::env(MACRO_ROWS_HALO_Y)}] R0

# Give every macro a keep-out as wide as the row cut around it
# The halo goes into the DEF for the floorplan check. Global placement can
# still put cells over it, and detailed placement moves them out, as no row
# lies there. The flow sources this script in the scope of its macro step,
# whose halo_x and halo_y go to the macro placer after it, so other names are
# used here.
set row_halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set row_halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach inst [concat $table $contexts $histogram $fifo $page_map $tag_log] {
  odb::dbBox_create $inst $row_halo_x $row_halo_y $row_halo_x $row_halo_y
}

# Report the room for hold buffers beside each macro's pins
# Every input that is not tied is budgeted five hold buffers.
proc timed_inputs {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || $net eq "NULL"} {
      continue
    }
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      incr count
    }
  }
  return $count
}

set hold_master [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
set hold_area [expr {double([$hold_master getWidth]) * [$hold_master getHeight] / ($dbu * $dbu)}]
foreach inst [concat $table $contexts $histogram $fifo $page_map $tag_log] {
  lassign [macro_size $inst] width height
  set channel [expr {[lsearch $table $inst] >= 0 ? $table_channel / 2.0 : $pin_channel}]
  set inputs [timed_inputs $inst]
  puts [format "Macros: %-48s %4d timed inputs, hold buffers %6.1f um2, pin side %6.1f um2" \
    [$inst getName] $inputs [expr {5 * $inputs * $hold_area}] [expr {$channel * $height}]]
}
