# Clock tree preparation

# Size the clock gates up, so that each drives its registers without a
# buffer of its own behind it. The OCC gates are fixed in place and stay.
set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
set sized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L" && [$inst getPlacementStatus] eq "PLACED"} {
    $inst swapMaster $gate_master
    incr sized
  }
}
puts "CTS: $sized clock gates sized to $::env(CTS_GATE_CELL)"


# Buffer the raw fast clocks from their pins to their OCCs, one buffer at
# the pin, one each step along the way and one at the OCC, and keep the tree
# builder off these nets. A pin beside its OCC, or a trunk without a target,
# gets one buffer alone. Left to the tree builder, cor_clk took three buffers
# and about 100 ps to reach its OCC.
proc cts_trunk {port target step cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set pin [$bterm getBBox]
  set x0 [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y0 [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {$target eq ""} {
    set x1 $x0
    set y1 $y0
  } else {
    lassign [[$block findInst $target] getLocation] x1 y1
  }
  set length [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
  set count [expr {$length < 20.0 ? 0 : int(ceil($length / $step))}]
  set master [[ord::get_db] findMaster $cell]
  set core [$block getCoreArea]
  set nets [list [$net getName]]
  set current $net
  for {set index 0} {$index <= $count} {incr index} {
    set share [expr {$count ? double($index) / $count : 1.0}]
    set x [expr {$x0 + ($x1 - $x0) * $share}]
    set y [expr {$y0 + ($y1 - $y0) * $share}]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
    set inst [odb::dbInst_create $block $master "clktrunk_${port}_$index"]
    set output [odb::dbNet_create $block "clktrunk_${port}_net_$index"]
    $output setSigType CLOCK
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $current
    [$inst findITerm Y] connect $output
    lappend nets [$output getName]
    set current $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $current
  }
  set_cts_config -skip_nets $nets
  puts [format "CTS: %s trunk of %d buffers over %.0f um" $port [expr {$count + 1}] $length]
  return $current
}
cts_trunk cor_clk u_cor_occ.u_mode_mux.u_mux $::env(CTS_TRUNK_STEP) $::env(CTS_TRUNK_CELL)
cts_trunk lnk_clk u_lnk_occ.u_mode_mux.u_mux $::env(CTS_TRUNK_STEP) $::env(CTS_TRUNK_CELL)

# Give scan_clk a branch of its own to each mux from a buffer at its pin. The
# tree builder balanced the three mux inputs at the latest one, which put the
# APB domain over the insertion limit in capture; shift is balanced after the
# tree by padding the branches that come early.
proc cts_branch {net target pin step cell name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] x0 y0
  set load [[$block findInst $target] findITerm $pin]
  lassign [[$load getInst] getLocation] x1 y1
  set length [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
  set count [expr {$length < 20.0 ? 0 : int(ceil($length / $step))}]
  set master [[ord::get_db] findMaster $cell]
  set current $net
  set nets {}
  for {set index 1} {$index <= $count} {incr index} {
    set inst [odb::dbInst_create $block $master "clkbranch_${name}_$index"]
    set output [odb::dbNet_create $block "clkbranch_${name}_net_$index"]
    $output setSigType CLOCK
    $inst setLocation [expr {int($x0 + ($x1 - $x0) * $index / $count)}] [expr {int($y0 + ($y1 - $y0) * $index / $count)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $current
    [$inst findITerm Y] connect $output
    lappend nets [$output getName]
    set current $output
  }
  $load disconnect
  $load connect $current
  if {[llength $nets]} {
    set_cts_config -skip_nets $nets
  }
  puts [format "CTS: scan_clk branch to %s, %d buffers over %.0f um" $target $count $length]
}
set scan_loads [lmap iterm [[[[ord::get_db_block] findBTerm scan_clk] getNet] getITerms] {
  list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
}]
set scan_root [cts_trunk scan_clk "" $::env(CTS_TRUNK_STEP) $::env(CTS_TRUNK_CELL)]
foreach load $scan_loads {
  lassign $load target pin
  cts_branch $scan_root $target $pin $::env(CTS_TRUNK_STEP) $::env(CTS_TRUNK_CELL) [string map {. _} $target]
}
# Ask for twice the width and spacing on M4 to M7 for the trunks and branches.
# The router keeps the least width on these layers and writes the wires as
# taper, since the cuts under a wider wire would have to be as wide, so the
# rule leaves their resistance as it is.
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[string match clktrunk_*_net_* $name] || [string match clkbranch_*_net_* $name] || $name in {lnk_clk cor_clk scan_clk}} {
    assign_ndr -ndr clock_trunk -net $name
  }
}

global_connect
detailed_placement
