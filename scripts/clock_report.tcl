# Clock insertion delay and skew

set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set insertion_limit 350.0
set skew_limit 80.0
set started [clock seconds]

proc progress {text} {
  puts "clock_report: $text ([expr {[clock seconds] - $::started}] s)"
  flush stdout
}

# Check the run's settings
foreach name {CLOCK_MODE CLOCK_CORNER CLOCK_DEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_report: $name is not set"
  }
}
set mode $::env(CLOCK_MODE)
set corner [string toupper $::env(CLOCK_CORNER)]
set layout [file normalize $::env(CLOCK_DEF)]
set constraints $root/constraints/$mode.sdc
if {[info exists ::env(CLOCK_SDC)] && $::env(CLOCK_SDC) ne ""} {
  set constraints [file normalize $::env(CLOCK_SDC)]
}
set parasitics ""
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  set parasitics [file normalize $::env(CLOCK_SPEF)]
}
set planted [expr {[info exists ::env(CLOCK_BAD)] && $::env(CLOCK_BAD) eq "1"}]
if {$mode ni {func shift capture}} {
  error "clock_report: unknown mode $mode"
}
if {$corner ni {SS FF}} {
  error "clock_report: unknown corner $corner"
}
foreach file [list $layout $constraints {*}$parasitics] {
  if {![file readable $file]} {
    error "clock_report: cannot read $file"
  }
}

# Groups of each mode: name, kind, clock, and the OCC or mux instances
# A tree group holds the sinks behind those instances. An occ_control group holds
# the sinks that the raw clock reaches ahead of them, which are kept out of the
# domain's skew.
set occ_groups {
  lnk_occ occ_control lnk_clk u_lnk_occ
  cor_occ occ_control cor_clk u_cor_occ
}
set groups [dict create \
  func [list \
    lnk tree lnk_clk u_lnk_occ \
    cor tree cor_clk u_cor_occ \
    apb tree apb_clk u_apb_clk_mux \
    {*}$occ_groups] \
  shift [list \
    all tree scan_clk {u_lnk_occ u_cor_occ u_apb_clk_mux} \
    {*}$occ_groups] \
  capture [list \
    lnk tree lnk_clk u_lnk_occ \
    cor tree cor_clk u_cor_occ \
    apb tree scan_clk u_apb_clk_mux \
    {*}$occ_groups]]

# Read the kit's views
progress "reading the $corner views"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macros {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach vt {LVT RVT SLVT} {
  foreach {group release} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the layout and the mode's constraints
progress "reading $layout"
read_def $layout
cd $root
progress "reading $constraints"
read_sdc $constraints
set_propagated_clock [all_clocks]

# Release scan_en in shift, where the mode holds it high
# This timer drops the rising CLK to GCLK arc of every ASAP7 clock gate whose SE
# pin is constant 1, because a conditional arc that only falls then evaluates
# true and disables the unconditional one. The gated registers would get no
# rising scan_clk. Free, scan_en lets the gated fast clocks into the OCC test
# muxes too, but only scan_clk arrivals are measured here.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Return the sinks that the sources reach ahead of and behind the instances
# named by the prefixes, with the buffers, levels and fanout on each side.
# Sinks are pins that clock a check (register, clock gate and macro clock pins).
# The walk passes through wires and combinational arcs, so through buffers,
# inverters, muxes and clock gates, and stops at register outputs.
proc trace_clock {sources prefixes} {
  set found [dict create]
  foreach side {ahead behind} {
    dict set found $side [dict create sinks {} buffers {} levels 0 fanout 0 drivers {}]
  }
  set queue {}
  foreach pin $sources {
    lappend queue $pin ahead 0
  }
  set seen [dict create]
  for {set index 0} {$index < [llength $queue]} {incr index 3} {
    lassign [lrange $queue $index [expr {$index + 2}]] pin side level
    if {[dict exists $seen $pin $side]} {
      continue
    }
    dict set seen $pin $side 1
    set sink 0
    set loads 0
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      set role [$edge role]
      if {$role eq "wire"} {
        lappend queue [$edge to_pin] $side $level
        incr loads
      } elseif {$role eq "combinational"} {
        set instance [$pin instance]
        set name [get_full_name $instance]
        set next $side
        set via 0
        foreach prefix $prefixes {
          if {[string match $prefix.* $name] || [string match $prefix/* $name]} {
            set via 1
          }
        }
        if {$via} {
          set next behind
        } else {
          set cell [get_lib_cells -of_objects $instance]
          if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            dict set found $side buffers $name 1
          }
        }
        lappend queue [$edge to_pin] $next [expr {$level + 1}]
      } elseif {$role in {setup hold}} {
        set sink 1
      }
    }
    $edges finish
    if {$loads > 0} {
      dict set found $side drivers [get_full_name $pin] 1
    }
    if {$loads > [dict get $found $side fanout]} {
      dict set found $side fanout $loads
    }
    if {$sink} {
      dict with found $side {
        lappend sinks $pin
        set levels [expr {max($levels, $level)}]
      }
    }
  }
  dict for {side values} $found {
    dict set found $side sinks [lsort -unique [dict get $values sinks]]
    dict set found $side buffers [dict size [dict get $values buffers]]
    dict set found $side drivers [dict keys [dict get $values drivers]]
  }
  return $found
}

# Plant a fault on request: feed one APB register through twelve extra buffers
# This puts it on a tap far later than its neighbours, so the APB domain (the
# whole shift domain in shift) must fail its skew limit.
if {$planted} {
  set apb [trace_clock [[sta::find_clock apb_clk] sources] u_apb_clk_mux]
  set registers {}
  foreach pin [dict get $apb behind sinks] {
    if {![get_property [$pin instance] is_clock_gate]} {
      lappend registers [list [get_full_name $pin] $pin]
    }
  }
  set victim [lindex [lsort -index 0 $registers] 0 1]
  progress "planting a late tap at [get_full_name $victim]"
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set iterm [sta::sta_to_db_pin $victim]
  set tap [$iterm getNet]
  set location [[$iterm getInst] getLocation]
  for {set stage 0} {$stage < 12} {incr stage} {
    set buffer [odb::dbInst_create $block $master planted_delay_$stage]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block planted_delay_net_$stage]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $net
    set tap $net
  }
  $iterm disconnect
  $iterm connect $tap
}

# Trace every group from its clock's source
progress "tracing the clock networks"
set traced [dict create]
foreach {name kind clock prefixes} [dict get $groups $mode] {
  set sources [[sta::find_clock $clock] sources]
  if {![llength $sources]} {
    error "clock_report: $clock has no source in $constraints"
  }
  set trace [trace_clock $sources $prefixes]
  set group [dict get $trace [expr {$kind eq "tree" ? "behind" : "ahead"}]]
  if {$kind eq "tree"} {
    dict lappend group drivers {*}[dict get $trace ahead drivers]
  }
  dict set traced $name $group
}

# Annotate the wires
# A clock net that the SPEF leaves out would be timed without its wire, so list
# the drivers that it leaves unannotated and fail the groups that contain them.
set unannotated {}
if {$parasitics ne ""} {
  progress "reading $parasitics"
  read_spef $parasitics
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  foreach line [split $annotation \n] {
    if {[string match " *" $line]} {
      dict set unannotated [string trim $line] 1
    }
  }
} else {
  progress "estimating parasitics from placement"
  set ::env(PLATFORM_DIR) $platform
  source $root/flow/wire_rc.tcl
  estimate_parasitics -placement
}

# Return {arrival state} of the latest rising arrival of the clock's rising edge
# at the pin, in ps from that edge. The state is ideal, inverted or missing where
# no propagated upright arrival exists.
proc rising_arrival {pin clock} {
  set late ""
  set state missing

  # Search arrivals as far as the pin
  get_property $pin arrival_max_rise
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (\w+)\)} [$path tag] -> name edge propagation]} {
      continue
    }
    if {$name ne $clock} {
      continue
    }
    if {$edge ne "^"} {
      if {$state eq "missing"} {
        set state inverted
      }
      continue
    }
    if {$propagation ne "prop"} {
      set state ideal
      continue
    }
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
    if {$late eq "" || $time > $late} {
      set late $time
    }
  }
  $paths finish
  if {$late ne ""} {
    set state ok
  }
  return [list $late $state]
}

# Print the stages of the latest upright propagated arrival of the clock at
# the pin: each pin on the path with its cell, place, fanout, slew and arrival
proc print_clock_path {pin clock} {
  get_property $pin arrival_max_rise
  set best ""
  set late ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock} {
      continue
    }
    if {$late eq "" || [$path arrival] > $late} {
      set late [$path arrival]
      set best $path
    }
  }
  set pins {}
  if {$best ne ""} {
    set pins [$best pins]
  }
  $paths finish
  set previous 0.0
  set edge_time [[sta::find_clock $clock] time rise]
  set stages {}
  foreach stage $pins {
    set stages [linsert $stages 0 $stage]
  }
  foreach stage $stages {
    set time ""
    foreach edge {rise fall} {
      set paths [[lindex [$stage vertices] 0] path_iterator $edge max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
          set value [expr {([$path arrival] - $edge_time) * 1e12}]
          if {$time eq "" || $value > $time} {
            set time $value
          }
        }
      }
      $paths finish
    }
    if {$time eq ""} {
      set time $previous
    }
    set place "-"
    set cell "port"
    if {![$stage is_top_level_port]} {
      set db [sta::sta_to_db_inst [$stage instance]]
      lassign [$db getLocation] x y
      set place [format "%.1f,%.1f" [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      set cell [[$db getMaster] getName]
    }
    set fanout -
    if {[$stage is_driver]} {
      set fanout [llength [get_pins -quiet -of_objects [get_nets -of_objects $stage] -filter "direction == input"]]
    }
    set slew [get_property $stage slew_max_rise]
    puts [format "Stage: %-70s %-28s %14s fanout=%-4s slew=%6.1f delta=%6.1f arrival=%6.1f" \
      [get_full_name $stage] $cell $place $fanout $slew [expr {$time - $previous}] $time]
    set previous $time
  }
}
set print_paths [expr {[info exists ::env(CLOCK_PATHS)] && $::env(CLOCK_PATHS) eq "1"}]

# Time the clock networks
progress "timing the clock networks"
puts "# Clock report of $layout"
puts "# Mode $mode, corner $corner, constraints $constraints, parasitics [expr {$parasitics eq "" ? "estimated from placement" : $parasitics}]"
puts "# Arrivals are the latest rising arrivals at each sink, propagated from the clock's source port with the constraints' derates."
puts "# insertion = largest arrival, skew = largest minus smallest arrival among the group's register and macro clock pins, all in ps."
puts "# Clock-gate pins are traced and must be reached, but are not registers; their span is given on the Detail line."
puts "# Limits: insertion $insertion_limit, skew $skew_limit. A group fails without sinks, with a sink that its clock does not reach rising,"
puts "# or with more than one sink and no buffer or inverter between the source and them (no_tree)."

foreach {name kind clock prefixes} [dict get $groups $mode] {
  set group [dict get $traced $name]
  set sinks [dict get $group sinks]
  set times {}
  set states [dict create ok 0 missing 0 inverted 0 ideal 0]
  set earliest ""
  set latest ""
  set kinds [dict create register 0 gate 0 macro 0]
  set register_times {}
  set gate_times {}
  set unclocked ""
  foreach pin $sinks {
    set instance [$pin instance]
    set sink_kind register
    if {[get_property $instance is_clock_gate]} {
      set sink_kind gate
    } elseif {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
      set sink_kind macro
    }
    dict incr kinds $sink_kind
    lassign [rising_arrival $pin $clock] time state
    dict incr states $state
    if {$state ne "ok"} {
      if {$unclocked eq ""} {
        set unclocked "$state at [get_full_name $pin]"
      }
      continue
    }
    lappend times $time
    if {$sink_kind eq "gate"} {
      lappend gate_times $time
      continue
    }
    lappend register_times $time
    if {$sink_kind eq "macro"} {
      puts [format "Macro: %s %s %s %s %.1f" $mode $corner $name [get_full_name $pin] $time]
    }
    if {$earliest eq "" || $time < [lindex $earliest 0]} {
      set earliest [list $time [get_full_name $pin]]
    }
    if {$latest eq "" || $time > [lindex $latest 0]} {
      set latest [list $time [get_full_name $pin]]
    }
  }

  # Judge the group
  set reasons {}
  if {![llength $sinks]} {
    lappend reasons no_sinks
  }
  if {[llength $sinks] > 1 && [dict get $group buffers] == 0} {
    lappend reasons no_tree
  }
  set bare 0
  foreach driver [dict get $group drivers] {
    if {[dict exists $unannotated $driver]} {
      incr bare
    }
  }
  if {$bare} {
    lappend reasons unannotated=$bare
  }
  foreach state {missing inverted ideal} {
    if {[dict get $states $state]} {
      lappend reasons ${state}=[dict get $states $state]
    }
  }
  if {[llength $register_times]} {
    set low [tcl::mathfunc::min {*}$register_times]
    set high [tcl::mathfunc::max {*}$register_times]
    set mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
    set skew [expr {$high - $low}]
    if {$high > $insertion_limit} {
      lappend reasons insertion
    }
    if {$skew > $skew_limit} {
      lappend reasons skew
    }
    set figures [format "min=%.1f mean=%.1f max=%.1f insertion=%.1f skew=%.1f" $low $mean $high $high $skew]
  } else {
    set figures "min=- mean=- max=- insertion=- skew=-"
  }
  # On request, print the stages of the clock paths to the earliest and latest
  # registers, for a run record. These lines are not judged.
  if {$print_paths && [llength $register_times]} {
    foreach {which sink} [list earliest [lindex $earliest 1] latest [lindex $latest 1]] {
      puts "Path: $mode $corner $name $which $sink"
      print_clock_path [get_pins $sink] $clock
    }
  }
  set status [expr {[llength $reasons] ? "FAIL" : "PASS"}]
  set reason [expr {[llength $reasons] ? [join $reasons ,] : "-"}]
  puts [format "Clock: mode=%s corner=%s domain=%s kind=%s clock=%s sinks=%d buffers=%d levels=%d fanout=%d %s status=%s reason=%s" \
    $mode $corner $name $kind $clock [llength $sinks] [dict get $group buffers] [dict get $group levels] \
    [dict get $group fanout] $figures $status $reason]
  set detail [format "Detail: %s %s %s: %d registers, %d clock gates, %d macro pins" $mode $corner $name \
    [dict get $kinds register] [dict get $kinds gate] [dict get $kinds macro]]
  if {[llength $register_times]} {
    append detail [format ", earliest %.1f ps at %s, latest %.1f ps at %s" {*}$earliest {*}$latest]
  }
  if {$unclocked ne ""} {
    append detail ", first $unclocked"
  }
  if {[llength $gate_times]} {
    append detail [format ", clock gates from %.1f to %.1f ps" \
      [tcl::mathfunc::min {*}$gate_times] [tcl::mathfunc::max {*}$gate_times]]
  }
  puts $detail
}
progress "done"
