# Pin placement from the pin orders

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Read a pin order, expanding name[first:last] in the order written
proc read_order {file} {
  set pins {}
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> name first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend pins "$name\[$bit\]"
      }
    } else {
      lappend pins $line
    }
  }
  close $channel
  return $pins
}

# Edges of the macros of one unit, in microns
proc macro_span {pattern} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set left 1e30
  set right -1e30
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      set left [expr {min($left, double([$box xMin]) / $dbu)}]
      set right [expr {max($right, double([$box xMax]) / $dbu)}]
    }
  }
  if {$left > $right} {
    utl::error FLW 911 "Pins: no macro fits $pattern"
  }
  return [list $left $right]
}

# Spread pins evenly over a span of an edge, on the layer's tracks
proc spread_pins {pins edge layer_name from to} {
  set tech [[ord::get_db] getTech]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [$tech findLayer $layer_name]
  set pitch [expr {double([$layer getPitch]) / $dbu}]
  set width [expr {double([$layer getWidth]) / $dbu}]
  set count [llength $pins]
  if {$count == 0} {
    return
  }
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  if {$count > 1 && $step < 2 * $pitch} {
    utl::error FLW 912 [format "Pins: %d pins on %s need %.2f um, the span has %.2f um" \
      $count $edge [expr {2 * $pitch * ($count - 1)}] [expr {$to - $from}]]
  }
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$edge eq "west" ? [$grid getGridY] : [$grid getGridX]}]
  set origin [expr {double([lindex $tracks 0]) / $dbu}]
  set die [$block getDieArea]
  set length 0.2
  foreach pin $pins {
    set along [expr {$origin + round(($from - $origin) / $pitch) * $pitch}]
    set from [expr {$from + $step}]
    switch $edge {
      south {set location [list $along [expr {double([$die yMin]) / $dbu + $length / 2}]]}
      north {set location [list $along [expr {double([$die yMax]) / $dbu - $length / 2}]]}
      west {set location [list [expr {double([$die xMin]) / $dbu + $length / 2}] $along]}
    }
    set size [expr {$edge eq "west" ? [list $length $width] : [list $width $length]}]
    place_pin -pin_name $pin -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
  }
}

set south [read_order $::env(PIN_ORDER_DIR)/south.txt]
set north [read_order $::env(PIN_ORDER_DIR)/north.txt]
set west [read_order $::env(PIN_ORDER_DIR)/west.txt]

# Check that the orders name every port once and nothing else
set ordered [concat $south $north $west]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
array set seen {}
foreach pin $ordered {
  incr seen($pin)
}
set missing {}
foreach port $ports {
  if {![info exists seen($port)]} {
    lappend missing $port
  }
}
set unknown {}
set twice {}
foreach pin [array names seen] {
  if {$pin ni $ports} {
    lappend unknown $pin
  } elseif {$seen($pin) > 1} {
    lappend twice $pin
  }
}
if {[llength $missing] || [llength $unknown] || [llength $twice]} {
  utl::error FLW 913 "Pins: missing [lrange $missing 0 9], unknown [lrange $unknown 0 9], twice [lrange $twice 0 9]"
}

# Place the PCS pins under the link region, from the crossing column east
# lnk_clk comes first, so it enters beside the page map and the link OCC.
set link_start [lindex [macro_span *u_page_map*] 1]
set edge_gap 2.0
spread_pins $south south M5 [expr {$link_start + $edge_gap}] [expr {$core_right - $edge_gap}]

# Place the trace pins above the core logic, between the table and the FIFO
set core_start [lindex [macro_span *u_cmd_table*] 1]
set core_end [lindex [macro_span *u_event_fifo*] 0]
spread_pins $north north M5 [expr {$core_start + $edge_gap}] [expr {$core_end - $edge_gap}]

# Place the west pins south to north, with cor_clk and cor_rst_n at mid height
set middle [expr {($core_bottom + $core_top) / 2.0}]
set clock_index [lsearch -exact $west cor_clk]
set pitch [expr {double([[$tech findLayer M6] getPitch]) / $dbu}]
set clock_gap [expr {8 * $pitch}]
spread_pins [lrange $west 0 [expr {$clock_index - 1}]] west M6 \
  [expr {$core_bottom + $edge_gap}] [expr {$middle - $clock_gap}]
spread_pins [lrange $west $clock_index [expr {$clock_index + 1}]] west M6 \
  $middle [expr {$middle + 2 * $pitch}]
spread_pins [lrange $west [expr {$clock_index + 2}] end] west M6 \
  [expr {$middle + $clock_gap}] [expr {$core_top - $edge_gap}]

puts "Pins: [llength $south] south, [llength $north] north, [llength $west] west, none east"
