# Shift clock branches

# The three muxes that scan_clk reaches in shift, by domain
set ::shift_domains {
  lnk u_lnk_occ.u_mode_mux.u_mux
  cor u_cor_occ.u_mode_mux.u_mux
  apb u_apb_clk_mux.u_mux
}

# Register and macro clock pins below an instance's output, through the
# tree's buffers and clock gates
proc shift_sinks {inst} {
  set sinks {}
  set queue [list $inst]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach out [$current getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$out getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[string match BUF* $master] || [string match ICG* $master]} {
          lappend queue $load
        } else {
          lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  return $sinks
}

# Earliest, mean and latest rising arrival at a list of pins
proc shift_span {pins} {
  set sum 0.0
  set earliest 1e9
  set latest -1e9
  foreach name $pins {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    set sum [expr {$sum + $arrival}]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
  }
  list $earliest [expr {$sum / [llength $pins]}] $latest
}

# Put pad buffers in front of a mux input, next to the mux, and return the
# nets whose pins changed
proc shift_pad {mux_name pin count cell prefix} {
  set block [ord::get_db_block]
  set mux [$block findInst $mux_name]
  set input [$mux findITerm $pin]
  set net [$input getNet]
  set touched {}
  lassign [$mux getLocation] x y
  set master [[ord::get_db] findMaster $cell]
  for {set index 0} {$index < $count} {incr index} {
    set number 1
    while {[$block findInst "$prefix$number"] ne "NULL"} {
      incr number
    }
    set name "$prefix$number"
    set pad [odb::dbInst_create $block $master $name]
    set pad_net [odb::dbNet_create $block ${name}_net]
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect $net
    $input disconnect
    [$pad findITerm Y] connect $pad_net
    $input connect $pad_net
    lappend touched [$net getName] [$pad_net getName]
    set net $pad_net
  }
  return $touched
}

# Take out the pad buffer that drives a mux input, and return the name of the
# net that now reaches the mux, or nothing if no pad drives it
proc shift_unpad {mux_name pin} {
  set block [ord::get_db_block]
  set input [[$block findInst $mux_name] findITerm $pin]
  set pad_net [$input getNet]
  set pad [[$pad_net getFirstOutput] getInst]
  if {![string match scan_*pad_* [$pad getName]]} {
    return ""
  }
  set net [[$pad findITerm A] getNet]
  $input disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $pad_net
  $input connect $net
  return [$net getName]
}
