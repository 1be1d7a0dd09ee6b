# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]

# Keep the OCC control flops and the top-level reset synchronizers plain
set plain_instances {^u_[^.]*_(occ|rst_sync)\.}

# Tie scan enable and scan input low until the chains are stitched
# One tie cell serves a group of flops, and the net is kept from repair,
# which would otherwise give every SE and SI pin a tie cell of its own.
set group_size 32
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]

# Collect the functional flops
set flops {}
set plain 0
set unswappable {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF} $master_name]} {
    continue
  }
  if {[regexp $plain_instances [$inst getName]]} {
    incr plain
    continue
  }
  if {![regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} $master_name -> suffix]} {
    lappend unswappable "[$inst getName] ($master_name)"
    continue
  }
  lappend flops [list [$inst getName] $inst [$db findMaster SDFH$suffix]]
}
if {[llength $unswappable]} {
  utl::error FLW 921 "Scan: flops without a scan twin: [lrange $unswappable 0 9]"
}

# Swap each flop for its twin under the same name and nets
set swapped 0
set tie_nets {}
foreach flop [lsort -index 0 $flops] {
  lassign $flop name inst twin
  if {$twin eq "NULL"} {
    utl::error FLW 922 "Scan: no scan twin for [[$inst getMaster] getName]"
  }
  if {$swapped % $group_size == 0} {
    set tie_name scan_tie_[expr {$swapped / $group_size}]
    set tie_net [odb::dbNet_create $block $tie_name]
    lappend tie_nets $tie_net
    set tie [odb::dbInst_create $block $tie_master $tie_name]
    [$tie findITerm $tie_pin] connect $tie_net
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename ${name}_plain
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $tie_net
  [$scan findITerm SI] connect $tie_net
  odb::dbInst_destroy $inst
  incr swapped
}

foreach tie_net $tie_nets {
  $tie_net setDoNotTouch 1
}

puts "Scan: $swapped flops swapped to their scan twins, $plain kept plain, [llength $tie_nets] tie cells"
