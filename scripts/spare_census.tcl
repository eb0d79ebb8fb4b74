set lines {}
set failures 0
proc say {text} {
  puts $text
  lappend ::lines $text
}

proc fail {text} {
  incr ::failures
  say "FAIL $text"
}

proc finish {summary} {
  say $summary
  if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
    if {[catch {
      set out [open $::env(REPORT) w]
      puts $out [join $::lines \n]
      close $out
    } message]} {
      puts "spare census: the report cannot be written: $message"
      exit 1
    }
  }
  exit [expr {$::failures > 0}]
}

proc stop {text} {
  fail $text
  finish "spare census: FAIL $::failures"
}

proc um {dbu} {
  ord::dbu_to_microns $dbu
}

# INPUTS
foreach name {DB REPORT EXPECTED_CELLS MAX_DISTANCE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "input: $name is not set"
  }
}
set expected_cells $::env(EXPECTED_CELLS)
set max_distance $::env(MAX_DISTANCE)
if {![string is double -strict $max_distance] || $max_distance <= 0} {
  stop "input: MAX_DISTANCE is not a distance in um: $max_distance"
}
if {![file readable $::env(DB)]} {
  stop "input: the database $::env(DB) cannot be read"
}
if {[catch {read_db $::env(DB)} message]} {
  stop "input: the database $::env(DB) cannot be read: [lindex [split $message \n] 0]"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "input: the database $::env(DB) holds no block"
}
say "Spare census of $::env(DB)"

# CELL KINDS
# The database carries no cell functions, so buffers, inverters and clock gates are told by their
# master names in the kit.
proc cell_kind {master} {
  set name [$master getName]
  if {[regexp {^sg13g2_(buf_|dlygate4sd)} $name]} { return buffer }
  if {[regexp {^sg13g2_inv_} $name]} { return inverter }
  if {[regexp {^sg13g2_s?lgcp_} $name]} { return gate }
  if {[regexp {^sg13g2_tie(hi|lo)$} $name]} { return tie }
  if {[$master findMTerm SCD] ne "NULL"} { return scan_flop }
  return other
}

proc is_filler {master} {
  expr {[regexp {^sg13g2_(fill|decap)_|^sg13g2_antenna} [$master getName]] || [$master getType] eq "CORE_ANTENNACELL"}
}

proc counted {count word} {
  return "$count $word[expr {$count == 1 ? "" : "s"}]"
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} { incr loads }
  }
  return $loads
}

# CLUSTERS
set cell_area 0.0
set clusters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_filler $master]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[regexp {^spare_([0-9]+)_(.+)$} [$inst getName] -> index member]} {
    dict set clusters $index $member $inst
  }
}
if {[dict size $clusters] == 0} {
  stop "clusters: no spare cells (spare_<k>_*) in the database"
}

set expected [list tiehi sg13g2_tiehi tielo sg13g2_tielo]
set position 0
foreach name $expected_cells {
  lappend expected "[regsub {^sg13g2_} $name {}]_$position" $name
  incr position
}

set last_index [tcl::mathfunc::max {*}[dict keys $clusters]]
set spare_area 0.0
set middles {}
set flops {}
for {set index 0} {$index <= $last_index} {incr index} {
  set cluster spare_$index
  if {![dict exists $clusters $index]} {
    fail "cluster $cluster: missing, no cell of it is left (clusters run from 0 to $last_index)"
    continue
  }
  set members [dict get $clusters $index]
  set left Inf
  set bottom Inf
  set right -Inf
  set top -Inf
  set mix {}
  foreach {member name} $expected {
    if {![dict exists $members $member]} {
      fail "cluster $cluster: ${cluster}_$member ($name) is missing"
      continue
    }
    set inst [dict get $members $member]
    set master [$inst getMaster]
    set master_name [$master getName]
    lappend mix [regsub {^sg13g2_} $master_name {}]
    set resized_flop [expr {[regexp {^sg13g2_sdfrbpq_[0-9]+$} $name] && [regexp {^sg13g2_sdfrbpq_[0-9]+$} $master_name]}]
    if {$master_name ne $name && !$resized_flop} {
      fail "cluster $cluster: ${cluster}_$member is $master_name, not $name"
    }
    if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
      fail "cluster $cluster: ${cluster}_$member is [$inst getPlacementStatus], not fixed"
    }
    if {[cell_kind $master] eq "scan_flop"} {
      lappend flops $cluster $inst
    } elseif {![$inst isDoNotTouch]} {
      fail "cluster $cluster: ${cluster}_$member is not dont_touch"
    }
    set box [$inst getBBox]
    set left [expr {min($left, [um [$box xMin]])}]
    set bottom [expr {min($bottom, [um [$box yMin]])}]
    set right [expr {max($right, [um [$box xMax]])}]
    set top [expr {max($top, [um [$box yMax]])}]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  dict for {member inst} $members {
    if {![dict exists $expected $member]} {
      fail "cluster $cluster: [$inst getName] ([[$inst getMaster] getName]) is not in the cluster's mix"
      set spare_area [expr {$spare_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
  }
  if {$left == Inf} continue
  set middle_x [expr {($left + $right) / 2}]
  set middle_y [expr {($bottom + $top) / 2}]
  lappend middles $cluster $middle_x $middle_y
  say [format "cluster %s at (%.2f, %.2f) um: %s" $cluster $middle_x $middle_y [join $mix " "]]
}
set cluster_count [llength [dict keys $clusters]]
say [format "clusters: %d, %.1f um2 of spare cells, %.2f%% of the %.1f um2 of standard cells" \
  $cluster_count $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]

# DISTANCE
# Every row is sampled at the centres of its sites, one site in each sample_step and its last site.
set sample_step 4.8
proc nearest {x y middles} {
  set best Inf
  set best_cluster ""
  foreach {cluster middle_x middle_y} $middles {
    set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$distance < $best} {
      set best $distance
      set best_cluster $cluster
    }
  }
  list $best $best_cluster
}

proc row_worst {row middles step} {
  set site [$row getSite]
  set site_width [um [$site getWidth]]
  set spacing [um [$row getSpacing]]
  set count [$row getSiteCount]
  lassign [$row getOrigin] origin_x origin_y
  set y [expr {[um $origin_y] + [um [$site getHeight]] / 2}]
  set stride [expr {max(1, round($step / $spacing))}]
  set worst {-1 {} 0 0}
  for {set site_index 0} {$site_index < $count} {incr site_index $stride} {
    if {$site_index + $stride >= $count} { set site_index [expr {$count - 1}] }
    set x [expr {[um $origin_x] + $site_index * $spacing + $site_width / 2}]
    lassign [nearest $x $y $middles] distance cluster
    if {$distance > [lindex $worst 0]} { set worst [list $distance $cluster $x $y] }
  }
  return $worst
}

set worst {-1 {} 0 0 {}}
set sampled_rows 0
foreach row [$block getRows] {
  set row_result [row_worst $row $middles $sample_step]
  incr sampled_rows
  if {[lindex $row_result 0] > [lindex $worst 0]} { set worst [concat $row_result [$row getName]] }
}
lassign $worst worst_distance worst_cluster worst_x worst_y worst_row
if {$sampled_rows == 0 || [llength $middles] == 0} {
  fail "distance: no rows or no placed clusters to measure"
} else {
  set text [format "distance: worst %.2f um from the site at (%.2f, %.2f) in %s to %s, bound %.2f um, %d rows sampled every %.1f um" \
    $worst_distance $worst_x $worst_y $worst_row $worst_cluster $max_distance $sampled_rows $sample_step]
  if {$worst_distance > $max_distance} { fail $text } else { say $text }
}

# TIE-OFFS
# Every input but the flop's scan and clock pins hangs on a tie, and a flop held in reset would cut its
# chain, so its reset must be tied high.
set max_tie_loads 8
set tie_nets {}
set tied_pins 0
dict for {index members} $clusters {
  dict for {member inst} $members {
    set kind [cell_kind [$inst getMaster]]
    if {$kind eq "tie"} continue
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal]} {
        if {$kind eq "scan_flop" && $pin in {SCD SCE CLK}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          fail "tie [pin_name $iterm]: floating (unconnected)"
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          fail "tie [pin_name $iterm]: floating (undriven net [$net getName])"
          continue
        }
        set driver_master [[$driver getInst] getMaster]
        if {[cell_kind $driver_master] ne "tie"} {
          fail "tie [pin_name $iterm]: on [$net getName], driven by [pin_name $driver] ([$driver_master getName]), not a tie cell"
          continue
        }
        if {$kind eq "scan_flop" && $pin eq "RESET_B" && [$driver_master getName] ne "sg13g2_tiehi"} {
          fail "tie [pin_name $iterm]: the reset is held by [$driver_master getName]"
        }
        dict set tie_nets [$net getName] $net
        incr tied_pins
      } elseif {[$iterm getIoType] eq "OUTPUT" && $kind ne "scan_flop"} {
        set net [$iterm getNet]
        if {$net ne "NULL" && [load_count $net] > 0} {
          fail "output [pin_name $iterm]: drives [counted [load_count $net] load] on [$net getName], not open"
        }
      }
    }
  }
}
set most_loads 0
dict for {name net} $tie_nets {
  set loads [load_count $net]
  set most_loads [expr {max($most_loads, $loads)}]
  if {$loads > $max_tie_loads} {
    fail "tie net $name: [counted $loads load], over $max_tie_loads"
  }
}
say "tie-offs: $tied_pins inputs on [dict size $tie_nets] tie nets, at most $most_loads loads a net"

# SPARE FLOPS
# A trace follows a net back through buffers and inverters, and through clock gates when asked, to a
# port or to the first other cell. It returns what it reached, the inversions and the stages passed.
set max_stages 64
proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

proc trace_back {net through_gates} {
  set inverted 0
  set stages {}
  while {[llength $stages] <= $::max_stages} {
    if {$net eq "NULL"} { return [list open "" $inverted $stages] }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $inverted $stages] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list undriven [$net getName] $inverted $stages] }
    set inst [$driver getInst]
    set kind [cell_kind [$inst getMaster]]
    if {$kind in {buffer inverter}} {
      set input [signal_input $inst]
    } elseif {$kind eq "gate" && $through_gates} {
      set input [$inst findITerm CLK]
    } else {
      return [list cell $driver $inverted $stages]
    }
    lappend stages $inst
    if {$kind eq "inverter"} { set inverted [expr {!$inverted}] }
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  return [list loop [$net getName] $inverted $stages]
}

# Follows a flop's output forward through buffers and inverters to the next scan input or a scan output.
proc trace_forward {flop} {
  set queue [list [[$flop findITerm Q] getNet] 0 0]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net inverted depth]
    if {$net eq "NULL" || [dict exists $seen $net] || $depth > $::max_stages} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]] && !$inverted} {
        return [list port [$bterm getName] $depth]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set kind [cell_kind [$inst getMaster]]
      if {$kind eq "scan_flop" && $inst ne $flop && [[$iterm getMTerm] getName] eq "SCD" && !$inverted} {
        return [list pin [pin_name $iterm] $depth]
      }
      if {$kind in {buffer inverter} && [$iterm isInputSignal]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT"} {
            lappend queue [$output getNet] [expr {$kind eq "inverter" ? !$inverted : $inverted}] [expr {$depth + 1}]
          }
        }
      }
    }
  }
  return {}
}

proc stage_text {stages} {
  set count [llength $stages]
  expr {$count == 0 ? "directly" : "through [counted $count stage]"}
}

proc reached_text {reached} {
  lassign $reached kind what
  switch $kind {
    port { return "the port $what" }
    cell { return "[pin_name $what] ([[[$what getInst] getMaster] getName])" }
    open { return "no net (unconnected)" }
    undriven { return "the undriven net $what" }
    loop { return "no source within $::max_stages stages, at $what" }
  }
}

# Before the clock tree is built no buffer hangs on the clk port's net. Each flop's clock is then checked
# to be that net, and the leaf check waits for a database with a tree.
set max_leaf_sinks 8
set clock_port [$block findBTerm clk]
set clock_net [expr {$clock_port eq "NULL" ? "NULL" : [$clock_port getNet]}]
set tree_built 0
if {$clock_net ne "NULL"} {
  foreach iterm [$clock_net getITerms] {
    if {[cell_kind [[$iterm getInst] getMaster]] in {buffer inverter}} { set tree_built 1 }
  }
}
if {!$tree_built} {
  say "clock: no clock tree on the clk port in this database, so the flops' clocks are checked against the port's net"
}

foreach {cluster flop} $flops {
  set flop_name [$flop getName]
  set master_name [[$flop getMaster] getName]
  set problems 0

  # scan enable
  lassign [trace_back [[$flop findITerm SCE] getNet] 0] kind what inverted stages
  if {$kind eq "port" && $what eq "scan_en" && !$inverted} {
    set enable_text "SCE from scan_en [stage_text $stages]"
  } else {
    fail "flop $flop_name: SCE reaches [reached_text [list $kind $what]][expr {$inverted ? ", inverted," : ""}] [stage_text $stages], not the port scan_en"
    incr problems
  }

  # scan input
  lassign [trace_back [[$flop findITerm SCD] getNet] 0] kind what inverted stages
  if {$kind eq "port" && [string match {scan_in\[*\]} $what] && !$inverted} {
    set input_text "SCD from $what [stage_text $stages]"
  } elseif {$kind eq "cell" && [cell_kind [[$what getInst] getMaster]] eq "scan_flop" && [$what getInst] ne $flop
            && [regexp {^Q(_N)?$} [[$what getMTerm] getName] -> negated] && ($negated ne "") == $inverted} {
    set input_text "SCD from [pin_name $what] [stage_text $stages]"
  } else {
    fail "flop $flop_name: SCD reaches [reached_text [list $kind $what]][expr {$inverted ? ", inverted," : ""}] [stage_text $stages], not a scan flop's Q or a scan_in port"
    incr problems
  }

  # scan output
  set reached [trace_forward $flop]
  if {[llength $reached] > 0} {
    lassign $reached kind what depth
    set output_text "Q to [expr {$kind eq "port" ? "the port $what" : $what}] [stage_text [lrepeat $depth x]]"
  } else {
    fail "flop $flop_name: Q reaches no scan flop's SCD and no scan_out port"
    incr problems
  }

  # clock
  set clock_iterm [$flop findITerm CLK]
  set leaf_net [$clock_iterm getNet]
  if {!$tree_built} {
    if {$leaf_net ne "NULL" && $leaf_net eq $clock_net} {
      set clock_text "CLK on the clk port's net"
    } else {
      fail "flop $flop_name: CLK is not on the clk port's net"
      incr problems
    }
  } else {
    lassign [trace_back $leaf_net 1] kind what inverted stages
    set leaf [lindex $stages 0]
    if {$kind ne "port" || $what ne "clk" || [llength $stages] == 0} {
      fail "flop $flop_name: CLK reaches [reached_text [list $kind $what]] [stage_text $stages], not the clk port through the clock tree"
      incr problems
    } else {
      set sinks [load_count $leaf_net]
      set clock_text "CLK from [$leaf getName] ([[$leaf getMaster] getName]) with [counted $sinks sink], [counted [llength $stages] stage] from clk"
      if {$sinks > $max_leaf_sinks} {
        fail "flop $flop_name: $clock_text, over $max_leaf_sinks sinks"
        incr problems
      }
    }
  }

  if {$problems == 0} {
    say "flop $flop_name ($master_name): $enable_text, $input_text, $output_text, $clock_text"
  }
}

# RESULT
if {$failures > 0} {
  finish "spare census: FAIL $failures"
}
finish "spare census: PASS $cluster_count clusters"
