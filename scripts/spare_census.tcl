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
foreach name {DB REPORT EXPECTED_CELLS PITCH} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "input: $name is not set"
  }
}
# Both lists may be empty, but must be given.
foreach name {EXPECTED_HOLES USED_SPARES} {
  if {![info exists ::env($name)]} {
    stop "input: $name is not set"
  }
}
set expected_cells $::env(EXPECTED_CELLS)
set pitch $::env(PITCH)
if {![string is double -strict $pitch] || $pitch <= 0} {
  stop "input: PITCH is not a spare grid pitch in um: $pitch"
}
set expected_holes {}
foreach place $::env(EXPECTED_HOLES) {
  if {![regexp {^([0-9.]+),([0-9.]+)$} $place -> hole_x hole_y] || ![string is double -strict $hole_x]
      || ![string is double -strict $hole_y]} {
    stop "input: EXPECTED_HOLES holds $place, not a place x,y in um"
  }
  lappend expected_holes [list $hole_x $hole_y]
}
set used_spares [lsort -unique $::env(USED_SPARES)]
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
    } elseif {![$inst isDoNotTouch] && [$inst getName] ni $used_spares} {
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

# REACH
# The distance is the Manhattan distance from a site's centre to a cluster's middle. Grid columns start
# half a pitch inside the core's west edge and grid rows half a pitch above its south edge, so every site
# lies within max(p/2, east margin) + max(p/2, north margin) of a grid point. A cluster on its point
# stands within one site across (the snap to the site grid) and half a row up of it, which gives the
# bound. A site beyond it has lost its cluster to a macro, a pin edge, a row end or the keep-out.
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set half [expr {$pitch / 2.0}]
for {set column [expr {$core_left + $half}]} {$column + $pitch < $core_right} {set column [expr {$column + $pitch}]} {}
for {set grid_row [expr {$core_bottom + $half}]} {$grid_row + $pitch < $core_top} {set grid_row [expr {$grid_row + $pitch}]} {}
set east_margin [expr {$core_right - $column}]
set north_margin [expr {$core_top - $grid_row}]
set rows [$block getRows]
if {[llength $rows] == 0 || [llength $middles] == 0} {
  stop "reach: no rows or no placed clusters to measure"
}
set first_site [[lindex $rows 0] getSite]
set site_width [um [$first_site getWidth]]
set row_height [um [$first_site getHeight]]
set bound [expr {max($half, $east_margin) + max($half, $north_margin) + $site_width + $row_height / 2}]
say [format "reach: bound %.2f um = %.2f across + %.2f up to a grid point (pitch %.1f um, east margin %.2f, north margin %.2f) + %.2f (a site) + %.2f (half a row)" \
  $bound [expr {max($half, $east_margin)}] [expr {max($half, $north_margin)}] $pitch $east_margin $north_margin \
  $site_width [expr {$row_height / 2}]]

# Every site is measured. A run of sites beyond the bound in a row is a piece of a hole.
set worst {-1 {} 0 0 {}}
set runs {}
set site_count 0
foreach row $rows {
  set site [$row getSite]
  set width [um [$site getWidth]]
  set spacing [um [$row getSpacing]]
  set count [$row getSiteCount]
  lassign [$row getOrigin] origin_x origin_y
  set row_bottom [um $origin_y]
  set y [expr {$row_bottom + [um [$site getHeight]] / 2}]
  set row_top [expr {$row_bottom + [um [$site getHeight]]}]
  set first_x [expr {[um $origin_x] + $width / 2}]
  set across {}
  foreach {cluster middle_x middle_y} $middles {
    lappend across $cluster $middle_x [expr {abs($y - $middle_y)}]
  }
  set run {}
  for {set site_index 0} {$site_index < $count} {incr site_index} {
    set x [expr {$first_x + $site_index * $spacing}]
    set distance Inf
    foreach {cluster middle_x up} $across {
      set candidate [expr {abs($x - $middle_x) + $up}]
      if {$candidate < $distance} {
        set distance $candidate
        set nearest $cluster
      }
    }
    if {$distance > [lindex $worst 0]} { set worst [list $distance $nearest $x $y [$row getName]] }
    if {$distance > $bound} {
      if {$run eq {}} {
        set run [list [expr {$x - $width / 2}] [expr {$x + $width / 2}] $row_bottom $row_top 1 $distance $x $y $nearest]
      } else {
        lset run 1 [expr {$x + $width / 2}]
        lset run 4 [expr {[lindex $run 4] + 1}]
        if {$distance > [lindex $run 5]} { set run [lreplace $run 5 8 $distance $x $y $nearest] }
      }
    } elseif {$run ne {}} {
      lappend runs $run
      set run {}
    }
  }
  if {$run ne {}} { lappend runs $run }
  incr site_count $count
}
lassign $worst worst_distance worst_cluster worst_x worst_y worst_row
say [format "reach: worst %.2f um from the site at (%.2f, %.2f) in %s to %s, %d sites in %d rows" \
  $worst_distance $worst_x $worst_y $worst_row $worst_cluster $site_count [llength $rows]]

# HOLES
# Runs in rows that touch and overlap across make one hole.
set run_count [llength $runs]
set owner {}
for {set index 0} {$index < $run_count} {incr index} { lappend owner $index }
proc hole_of {index} {
  while {[lindex $::owner $index] != $index} { set index [lindex $::owner $index] }
  return $index
}
for {set first 0} {$first < $run_count} {incr first} {
  lassign [lindex $runs $first] left right bottom top
  for {set second [expr {$first + 1}]} {$second < $run_count} {incr second} {
    lassign [lindex $runs $second] other_left other_right other_bottom other_top
    set touching [expr {abs($top - $other_bottom) < 1e-3 || abs($other_top - $bottom) < 1e-3}]
    if {$touching && $left < $other_right && $other_left < $right} {
      lset owner [hole_of $second] [hole_of $first]
    }
  }
}
set holes {}
for {set index 0} {$index < $run_count} {incr index} {
  lassign [lindex $runs $index] left right bottom top sites distance x y nearest
  set root [hole_of $index]
  if {![dict exists $holes $root]} {
    dict set holes $root [dict create left $left right $right bottom $bottom top $top row_bottoms {} sites 0 distance -1]
  }
  set hole [dict get $holes $root]
  dict set hole left [expr {min([dict get $hole left], $left)}]
  dict set hole right [expr {max([dict get $hole right], $right)}]
  dict set hole bottom [expr {min([dict get $hole bottom], $bottom)}]
  dict set hole top [expr {max([dict get $hole top], $top)}]
  dict lappend hole row_bottoms $bottom
  dict incr hole sites $sites
  if {$distance > [dict get $hole distance]} {
    dict set hole distance $distance
    dict set hole worst_site [list $x $y $nearest]
  }
  dict set holes $root $hole
}

proc hole_place {left right bottom top} {
  set edges {}
  foreach {name edge} [list west [expr {abs($left - $::core_left)}] east [expr {abs($right - $::core_right)}] \
      south [expr {abs($bottom - $::core_bottom)}] north [expr {abs($top - $::core_top)}]] {
    if {$edge < 1e-3} { lappend edges $name }
  }
  set nearest {}
  set gap Inf
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set across [expr {max(0, max([um [$box xMin]] - $right, $left - [um [$box xMax]]))}]
    set up [expr {max(0, max([um [$box yMin]] - $top, $bottom - [um [$box yMax]]))}]
    if {$across + $up < $gap} {
      set gap [expr {$across + $up}]
      set nearest [$inst getName]
    }
  }
  set text [expr {[llength $edges] ? "on the core's [join $edges { and }] edge" : "inside the core"}]
  if {$nearest ne ""} { append text [format ", %.2f um from %s" $gap $nearest] }
  return $text
}

set found_places {}
dict for {root hole} $holes {
  foreach side {left right bottom top} { set $side [dict get $hole $side] }
  lassign [dict get $hole worst_site] x y nearest
  set text [format "hole from (%.2f, %.2f) to (%.2f, %.2f) um, %s, %s, worst %.2f um at (%.2f, %.2f) to %s, %s" \
    $left $bottom $right $top [counted [llength [lsort -unique -real [dict get $hole row_bottoms]]] row] \
    [counted [dict get $hole sites] site] [dict get $hole distance] $x $y $nearest [hole_place $left $right $bottom $top]]
  set listed 0
  foreach place $expected_holes {
    lassign $place place_x place_y
    if {$place_x >= $left - 1e-3 && $place_x <= $right + 1e-3 && $place_y >= $bottom - 1e-3 && $place_y <= $top + 1e-3} {
      set listed 1
      lappend found_places $place
    }
  }
  if {$listed} {
    say "$text: with no cluster in reach, expected"
  } else {
    fail "$text: with no cluster in reach, not in the expected list"
  }
}
foreach place $expected_holes {
  if {$place ni $found_places} {
    fail [format "hole: none at the expected place (%.2f, %.2f) um" {*}$place]
  }
}
say "holes: [dict size $holes] beyond the bound, [llength $expected_holes] expected"

# TIE-OFFS AND USED SPARES
# Every spare input hangs on a tie, but the flop's scan and clock pins, and a flop held in reset would cut
# its chain, so its reset must be tied high. A spare is used when an input is on a signal or its output
# drives a load (for the flop, a load besides the first stage of its chain). A used spare must be in the
# used list, with every input on a tie or a signal and its output driving loads.
set max_tie_loads 8
set tie_nets {}
set tied_pins 0

proc input_state {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return [list floating "floating (unconnected)" NULL] }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list signal "on [$net getName] from the port [$bterm getName]" $net] }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return [list floating "floating (undriven net [$net getName])" $net] }
  if {[cell_kind [[$driver getInst] getMaster]] eq "tie"} {
    return [list tie "tied by [pin_name $driver]" $net]
  }
  return [list signal "on [$net getName] from [pin_name $driver] ([[[$driver getInst] getMaster] getName])" $net]
}

foreach name $used_spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![regexp {^spare_([0-9]+)_(.+)$} $name -> index member] || ![dict exists $clusters $index $member]} {
    fail "used spare $name: no such spare cell"
  } elseif {[cell_kind [$inst getMaster]] eq "tie"} {
    fail "used spare $name: a tie cell is never used"
  }
}

set used {}
foreach index [lsort -integer [dict keys $clusters]] {
  dict for {member inst} [dict get $clusters $index] {
    set master [$inst getMaster]
    set kind [cell_kind $master]
    if {$kind eq "tie"} continue
    set name [$inst getName]
    set inputs {}
    set signals 0
    set output_loads 0
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal]} {
        if {$kind eq "scan_flop" && $pin in {SCD SCE CLK}} continue
        set state [input_state $iterm]
        lappend inputs $iterm $state
        if {[lindex $state 0] eq "signal"} { incr signals }
      } elseif {[$iterm getIoType] eq "OUTPUT"} {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          set loads [load_count $net]
          # The flop's Q feeds its chain.
          if {$kind eq "scan_flop"} { set loads [expr {max(0, $loads - 1)}] }
          incr output_loads $loads
        }
      }
    }
    set in_use [expr {$signals > 0 || $output_loads > 0}]
    set listed [expr {$name in $used_spares}]

    if {$in_use} {
      set pins {}
      set problems {}
      foreach {iterm state} $inputs {
        lappend pins "[[$iterm getMTerm] getName] [lindex $state 1]"
        if {[lindex $state 0] eq "floating"} { lappend problems "input [[$iterm getMTerm] getName] [lindex $state 1]" }
      }
      set output_text [expr {$kind eq "scan_flop" ? "Q drives [counted $output_loads load] besides its chain" \
        : "its output drives [counted $output_loads load]"}]
      if {$signals == 0} { lappend problems "$output_text, but no input is on a signal" }
      if {$output_loads == 0} { lappend problems "inputs on signals, but [expr {$kind eq "scan_flop" ? "Q feeds only its chain" : "its output is open"}]" }
      set text "$name ([$master getName]): [join $pins {, }], $output_text"
      if {!$listed} {
        fail "used spare $text, not in the used list"
      } elseif {[llength $problems] > 0} {
        fail "used spare $name ([$master getName]): partly used, [join $problems {; }]"
      } else {
        say "used spare $text"
        dict lappend used spare_$index [regsub "^spare_${index}_" $name {}]
      }
    } elseif {$listed} {
      fail "used spare $name ([$master getName]): in the used list, but its inputs are tied and its output is open"
    }

    foreach {iterm state} $inputs {
      lassign $state kind_of_input text net
      if {$kind_of_input eq "floating" && !$in_use} {
        fail "tie [pin_name $iterm]: $text"
      } elseif {$kind_of_input eq "tie"} {
        set driver_master [[[$net getFirstOutput] getInst] getMaster]
        if {$kind eq "scan_flop" && [[$iterm getMTerm] getName] eq "RESET_B" && [$driver_master getName] ne "sg13g2_tiehi"} {
          fail "tie [pin_name $iterm]: the reset is held by [$driver_master getName]"
        }
        dict set tie_nets [$net getName] $net
        incr tied_pins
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

set used_count 0
if {[dict size $used] == 0} {
  say "used spares: none, [counted [llength $used_spares] spare] in the used list"
} else {
  set by_cell {}
  dict for {cluster members} $used {
    say "used spares in $cluster: [join $members {, }]"
    foreach member $members {
      dict incr by_cell [regsub {_[0-9]+$} $member {}]
      incr used_count
    }
  }
  set cells {}
  dict for {cell number} $by_cell { lappend cells "$cell $number" }
  say "used spares: [counted $used_count cell] in [counted [dict size $used] cluster] ([join $cells {, }]), [counted [llength $used_spares] spare] in the used list"
}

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
finish "spare census: PASS $cluster_count clusters, [counted [llength [dict keys $holes]] "expected hole"], [counted $used_count spare] used"
