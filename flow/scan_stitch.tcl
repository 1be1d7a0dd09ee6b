# Scan chain stitch

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Plan the chains in port order, by domain, clock root and count
set domains {
  lnk_clk u_lnk_occ     4
  cor_clk u_cor_occ     3
  apb_clk u_apb_clk_mux 1
}

# Keep the OCC and reset synchronizer flops off the chains
set plain_instances {^u_[^.]*_(occ|rst_sync)\.}

# Find the clock root behind a clock pin, through buffers, inverters and clock gates
proc scan_clock_root {net roots cache_name} {
  upvar 1 $cache_name cache
  set seen {}
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[dict exists $cache $name]} {
      set root [dict get $cache $name]
      break
    }
    lappend seen $name
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
        break
      }
    }
    set root ""
    if {$driver eq "NULL"} {
      break
    }
    set driver_name [$driver getName]
    foreach candidate $roots {
      if {[string match $candidate.* $driver_name]} {
        set root $candidate
      }
    }
    if {$root ne ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|HB\d|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      break
    }
  }
  foreach name $seen {
    dict set cache $name $root
  }
  return $root
}

# Order flops in columns, up and down in turn, from one end of their band to the other
# The column width balances the rise and fall across the band against the
# jitter between neighbours in a column.
proc scan_serpentine {flops toward_east} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set xs [lsort -integer [lmap flop $flops {lindex $flop 1}]]
  set ys [lsort -integer [lmap flop $flops {lindex $flop 2}]]
  set width [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
  set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
  set column [expr {max(1, int(sqrt(3.0 * $width * $height / [llength $flops])))}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set offset [expr {$toward_east ? $x - [lindex $xs 0] : [lindex $xs end] - $x}]
    set index [expr {$offset / $column}]
    set rise [expr {$index % 2 ? -$y : $y}]
    lappend keyed [list $index $rise $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Sort the scan flops by clock root, and collect the clock gates
set roots [lmap {clock root count} $domains {set root}]
set root_cache [dict create]
set by_root [dict create]
set unknown {}
set gate_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] && ![regexp $plain_instances [$inst getName]]} {
    lappend gate_pins [$inst findITerm SE]
    continue
  }
  if {![string match SDFH* $master]} {
    continue
  }
  if {[regexp $plain_instances [$inst getName]]} {
    utl::error FLW 931 "Scan: [$inst getName] must stay a plain flop"
  }
  set root [scan_clock_root [[$inst findITerm CLK] getNet] $roots root_cache]
  if {$root eq ""} {
    lappend unknown [$inst getName]
    continue
  }
  set box [$inst getBBox]
  dict lappend by_root $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $unknown]} {
  utl::error FLW 932 "Scan: [llength $unknown] flops reach no OCC or clock mux, such as [lrange $unknown 0 4]"
}

# Split each domain into balanced bands by height, and run each chain east on
# its lower half and back west on its upper half, so that both ends lie at the
# west end of the domain, nearest the scan ports.
set chains {}
foreach {clock root count} $domains {
  if {![dict exists $by_root $root]} {
    utl::error FLW 933 "Scan: no scan flop is clocked from $root"
  }
  set flops [lsort -integer -index 2 [dict get $by_root $root]]
  set total [llength $flops]
  set start 0
  for {set part 0} {$part < $count} {incr part} {
    set length [expr {$total / $count + ($part < $total % $count)}]
    set band [lrange $flops $start [expr {$start + $length - 1}]]
    set lower [expr {($length + 1) / 2}]
    set order [concat [scan_serpentine [lrange $band 0 [expr {$lower - 1}]] 1] \
      [scan_serpentine [lrange $band $lower end] 0]]
    lappend chains [list $clock $order]
    incr start $length
  }
}

# Keep the first stage of a synchronizer off the end of a chain
# A scan output fed from it would carry an unsynchronized crossing, which the
# sign-off crossing check fails.
for {set index 0} {$index < [llength $chains]} {incr index} {
  lassign [lindex $chains $index] clock order
  for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
    if {![string match *stage_meta* [[lindex $order $last 0] getName]]} {
      break
    }
  }
  if {$last < 0} {
    utl::error FLW 934 "Scan: chain $index holds only synchronizer first stages"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  lset chains $index [list $clock $order]
}

# Free the tie nets that held scan inputs and gate test enables low
set tie_nets {}
foreach iterm $gate_pins {
  lappend tie_nets [$iterm getNet]
}
foreach flop [concat {*}[lmap chain $chains {lindex $chain 1}]] {
  set inst [lindex $flop 0]
  lappend tie_nets [[$inst findITerm SE] getNet] [[$inst findITerm SI] getNet]
}
set tie_nets [lsort -unique [lsearch -all -inline -not -exact $tie_nets NULL]]
foreach net $tie_nets {
  $net setDoNotTouch 0
}

# Take scan_en after its port buffer, if the placer added one
set enable [[$block findBTerm scan_en] getNet]
set loads [$enable getITerms]
if {[llength $loads] == 1} {
  set buffer [[lindex $loads 0] getInst]
  if {[string match BUF* [[$buffer getMaster] getName]]} {
    set enable [[$buffer findITerm Y] getNet]
  }
}

# Connect each chain from its scan input through every flop to its scan output
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set removed 0
set map [open $::env(RESULTS_DIR)/scan_chains.map w]
puts $map "# chain clock length inversions first last"
set index 0
foreach chain $chains {
  lassign $chain clock order
  set previous [[$block findBTerm scan_in\[$index\]] getNet]
  set wire 0
  set last_x ""
  foreach flop $order {
    lassign $flop inst x y
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
    if {$last_x ne ""} {
      set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    }
    set last_x $x
    set last_y $y
  }

  # Drive the scan output through a buffer beside the last flop, in place of its tie cell
  # The port load and the wire to the west edge then stay off the flop's own
  # functional net.
  set port_net [[$block findBTerm scan_out\[$index\]] getNet]
  foreach iterm [$port_net getITerms] {
    if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      utl::error FLW 938 "Scan: scan_out\[$index\] is driven by [[$iterm getInst] getName]"
    }
    odb::dbInst_destroy [$iterm getInst]
    incr removed
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_${index}_buffer]
  $buffer setLocation {*}[[lindex $order end 0] getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net

  # Count one inversion for each flop, as the scan flops have only QN
  set first [string map {\\ {}} [[lindex $order 0 0] getName]]
  set last [string map {\\ {}} [[lindex $order end 0] getName]]
  set length [llength $order]
  puts $map "$index $clock $length $length $first $last"
  utl::info FLW 935 [format "Scan: chain %d %s, %d flops, %.0f um, from %s to %s" \
    $index $clock $length [expr {double($wire) / $dbu}] $first $last]
  incr index
}
close $map

# Connect the supplies of the new buffers
global_connect

# Drive the scan enable of every scan flop from scan_en
foreach inst [concat {*}[lmap chain $chains {lmap flop [lindex $chain 1] {lindex $flop 0}}]] {
  set pin [$inst findITerm SE]
  $pin disconnect
  $pin connect $enable
}

# Open every clock gate outside the OCCs while scan_en is high
# Synthesis ties their test enables low, and a flop behind a closed gate would
# hold its bit instead of shifting it.
foreach pin $gate_pins {
  $pin disconnect
  $pin connect $enable
}

# Remove the tie cells and nets that nothing reads any more
foreach net [lsort -unique $tie_nets] {
  set ties {}
  set others 0
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr others
    }
  }
  if {$others > 0 || [llength [$net getBTerms]] > 0} {
    utl::error FLW 936 "Scan: tie net [$net getName] still has loads"
  }
  foreach tie $ties {
    odb::dbInst_destroy $tie
    incr removed
  }
  odb::dbNet_destroy $net
}

utl::info FLW 937 "Scan: [llength $chains] chains, scan enable on [llength [$enable getITerms]] pins of [$enable getName], $removed tie cells removed"
