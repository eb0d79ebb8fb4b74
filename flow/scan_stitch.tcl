# DOMAINS
# Chains 0 to 6 shift on clk and chain 7 on hclk, so that no chain changes clock.
set block [ord::get_db_block]
set core_chains 7

proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

set core_flops [scan_flops clk]
set bus_flops [scan_flops hclk]
set domain {}
foreach inst $core_flops { dict set domain $inst clk }
foreach inst $bus_flops {
  if {[dict exists $domain $inst]} {
    error "scan stitch: [$inst getName] is clocked by both clk and hclk"
  }
  dict set domain $inst hclk
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![dict exists $domain $inst]} {
    error "scan stitch: [$inst getName] is clocked by neither clk nor hclk"
  }
}

# FIRST STAGES
# A flop whose data comes from the other clock, or from a constant as in a reset synchronizer, is a
# synchronizer's first stage. It may sit inside a chain but never at its end, where the scan output
# would pass the unsettled value on.
proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
  }
  return $inputs
}

proc is_first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set source [$driver getInst]
    if {[dict exists $domain $source]} {
      return [expr {[dict get $domain $source] ne [dict get $domain $inst]}]
    }
    set inputs [signal_inputs $source]
    if {[llength $inputs] == 0} { return 1 }
    if {[llength $inputs] > 1} { return 0 }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# ORDER
# Flops are taken in horizontal stripes, alternately west to east and east to west, and the sequence
# is cut into chains of equal length.
proc by_location {flops} {
  set stripe [ord::microns_to_dbu 40.0]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $stripe}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# TAIL FAN-OUT
# Where SCAN_TAIL_MAX_FANOUT is set, the flop at a chain's end must also drive no more than that many
# cell inputs, counted through buffers. A flop of wide fan-out puts the scan output behind the tree that
# placement's repair builds for that fan-out, and the scan output's clock-to-output time with it.
# Unset, the rule is off and the chains are those of the levels stitched before it.
set ::tail_max_fanout [expr {[info exists ::env(SCAN_TAIL_MAX_FANOUT)] ? [string trim $::env(SCAN_TAIL_MAX_FANOUT)] : ""}]
if {$::tail_max_fanout ne "" && (![string is integer -strict $::tail_max_fanout] || $::tail_max_fanout < 1)} {
  error "scan stitch: SCAN_TAIL_MAX_FANOUT '$::tail_max_fanout' is no count of loads"
}

proc is_buffer {inst} {
  get_property [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] is_buffer
}

proc fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { incr count [fanout [$output getNet]] }
      }
    } else {
      incr count
    }
  }
  return $count
}

proc tail_fanout_ok {inst} {
  if {$::tail_max_fanout eq ""} { return 1 }
  set net [[$inst findITerm Q] getNet]
  expr {$net eq "NULL" || [fanout $net] <= $::tail_max_fanout}
}

proc settle_tail {flops domain} {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $flops $index]
    if {![is_first_stage $inst $domain] && [tail_fanout_ok $inst]} {
      if {$::tail_max_fanout ne ""} {
        set net [[$inst findITerm Q] getNet]
        puts "Scan stitch: chain end [$inst getName], [expr {[llength $flops] - 1 - $index}] flops from\
          the end, drives [expr {$net eq "NULL" ? 0 : [fanout $net]}] loads"
      }
      return [concat [lreplace $flops $index $index] [list $inst]]
    }
  }
  if {$::tail_max_fanout ne ""} {
    error "scan stitch: no flop of a chain both settles and drives at most $::tail_max_fanout loads"
  }
  error "scan stitch: every flop of a chain is a synchronizer's first stage"
}

set chains {}
set core_order [by_location $core_flops]
set count [llength $core_order]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [settle_tail [lrange $core_order $first $last] $domain]
}
lappend chains [settle_tail [by_location $bus_flops] $domain]

# STITCH
# The scan outputs are tied low in the netlist, behind the port buffers that placement added. Each
# buffer is moved from its tie to the end of its chain, and the tie goes.
proc find_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: the port $name is missing"
  }
  return $bterm
}

proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} return
  set driver [$net getFirstOutput]
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} return
  }
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set inputs [signal_inputs $inst]
    if {[llength $inputs] > 1} return
    set upstream [lmap iterm $inputs { $iterm getNet }]
    odb::dbInst_destroy $inst
    foreach input $upstream {
      if {$input ne "NULL"} { remove_dead_driver $input }
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Where the floorplan step has removed synthesis's buffers, a scan output is tied with no buffer, and
# placement buffers no tied port. Such a port gets a buffer of the ports' own kind beside its pin, as
# the others have, so that the chain's last wire ends at a cell and not at the pin.
proc port_buffer_master {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match output* [$inst getName]] && [is_buffer $inst]} { return [$inst getMaster] }
  }
  error "scan stitch: no port buffer to copy"
}

proc take_port {name net} {
  set bterm [find_port $name]
  set port_net [$bterm getNet]
  set driver [expr {$port_net eq "NULL" ? "NULL" : [$port_net getFirstOutput]}]
  if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set input [lindex [signal_inputs [$driver getInst]] 0]
    set tied [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set tied $port_net
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [port_buffer_master] "[regsub -all {[][]} $name _]buffer"]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr ::port_buffers_added
    $bterm disconnect
    set buffered [odb::dbNet_create $block "[regsub -all {[][]} $name _]buffered"]
    $bterm connect $buffered
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} { $iterm connect $buffered }
      if {[$iterm isInputSignal]} { $iterm connect $net }
    }
  }
  if {$tied ne "NULL"} { remove_dead_driver $tied }
}

set ::port_buffers_added 0
set chain_index 0
foreach flops $chains {
  set scan_in [find_port "scan_in\[$chain_index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain_index\]"]
    $scan_in connect $net
  }
  foreach inst $flops {
    [$inst findITerm SCD] connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $q connect $net
    }
  }
  take_port "scan_out\[$chain_index\]" $net
  puts "Scan stitch: chain $chain_index holds [llength $flops] flops on [dict get $domain [lindex $flops 0]]"
  incr chain_index
}
if {$::port_buffers_added > 0} {
  global_connect
  puts "Scan stitch: $::port_buffers_added scan outputs got a port buffer"
}

# TIMING AFTER GLOBAL PLACEMENT
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 3
