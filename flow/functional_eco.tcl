# LIBRARIES
set corner_libs $::env(CORNER_LIBS)
dict for {corner libs} $corner_libs {
  foreach lib $libs {
    if {![file readable $lib]} { error "functional eco: no Liberty file $lib" }
    read_liberty $lib
  }
}

# BASE
set out $::env(ECO_DIR)
set change $::env(CHANGE_DIR)
file mkdir $out
read_db $::env(BASE_DB)
source $::env(SET_RC_TCL)
set block [ord::get_db_block]
set db [ord::get_db]

# PARASITICS AND SCENES
# The base's sign-off parasitics stand for its wires; new and rerouted nets are estimated until the
# layout is extracted again at the end.
dict for {corner libs} $corner_libs {
  read_spef -name $corner [file join $::env(BASE_SPEF_DIR) $corner.spef]
}
dict for {mode sdc} $::env(ECO_MODE_SDC) {
  set_mode $mode
  dict for {corner libs} $corner_libs {
    define_scene ${mode}_$corner -mode $mode -liberty $libs -spef $corner
  }
}
set ::clock_tree_built 1
dict for {mode sdc} $::env(ECO_MODE_SDC) {
  read_sdc -mode $mode $sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}

proc report_scenes {step} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    with_output_to_variable setup { report_checks -path_delay max -scenes $name -format slack_only -digits 3 }
    with_output_to_variable hold { report_checks -path_delay min -scenes $name -format slack_only -digits 3 }
    set worst_setup [tcl::mathfunc::min {*}[regexp -all -inline -- {-?[0-9]+\.[0-9]+} $setup]]
    set worst_hold [tcl::mathfunc::min {*}[regexp -all -inline -- {-?[0-9]+\.[0-9]+} $hold]]
    puts [format "ECO %s: %s setup %.3f ns, hold %.3f ns" $step $name $worst_setup $worst_hold]
  }
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "functional eco: no instance $name" }
  return $inst
}

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} { error "functional eco: no master $name" }
  return $master
}

proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
  return $net
}

proc read_table {name} {
  set file [open [file join $::change $name]]
  set rows {}
  while {[gets $file line] >= 0} {
    if {$line ne ""} { lappend rows [split $line "\t"] }
  }
  close $file
  return $rows
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# FILL
# Decap cells share the fill cells' LEF class, so fill is removed by its masters alone and decap stays.
proc count_decap {} {
  set count 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $::env(FILL_CELLS)} { incr count }
  }
  return $count
}

set decap_before [count_decap]
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "ECO fill: $fill_removed fill cells removed, decap $decap_before before"

# BASE CELLS
set base_cells {}
set base_logic 0
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} { incr base_logic }
}

proc lock_base_cells {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::base_cells $name]} continue
    lassign [dict get $::base_cells $name] master location orient status
    $inst setPlacementStatus [expr {$master eq [[$inst getMaster] getName] ? "LOCKED" : $status}]
  }
}

proc release_base_cells {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::base_cells $name]} { $inst setPlacementStatus [lindex [dict get $::base_cells $name] 3] }
  }
}

proc new_cells {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::base_cells [$inst getName]]} { lappend found $inst }
  }
  return $found
}

proc name_new_cells {prefix} {
  set count 0
  foreach inst [new_cells] {
    if {[string match b0_* [$inst getName]] || [dict exists $::added [$inst getName]]} continue
    $inst rename $prefix[incr ::eco_serial]
    incr count
  }
  return $count
}
set eco_serial 0

# CLOCK TREE BEFORE THE CHANGE
# Every clock net with its level (cells from the clock port), loads, branch (the clock gate above it,
# or the port) and whether it is a leaf (registers and macros only).
proc clock_passes {master} {
  regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)_} [$master getName]
}

proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

proc clock_census {} {
  set nets {}
  foreach clock {clk hclk} {
    set frontier [list [list [[$::block findBTerm $clock] getNet] 0 $clock]]
    while {[llength $frontier]} {
      set next {}
      foreach entry $frontier {
        lassign $entry net level branch
        set loads 0
        set cells 0
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          incr loads
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {![clock_passes $master] || [$master getType] eq "BLOCK"} continue
          set gate [regexp {slgcp|lgcp} [$master getName]]
          if {$gate && [[$iterm getMTerm] getName] ne "CLK"} continue
          incr cells
          set child [driven_net $inst]
          if {$child ne "NULL"} {
            lappend next [list $child [expr {$level + 1}] [expr {$gate ? [$inst getName] : $branch}]]
          }
        }
        dict set nets [$net getName] [list $level $loads [expr {$cells == 0}] $branch $clock]
      }
      set frontier $next
    }
  }
  return $nets
}
set census_before [clock_census]

# Each scan flop's clock, from the census.
proc flop_domains {census} {
  set domains {}
  dict for {name row} $census {
    lassign $row level loads leaf branch clock
    foreach iterm [[$::block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $::added [$inst getName]]} continue
      if {[[$inst getMaster] findMTerm SCD] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        dict set domains [$inst getName] $clock
      }
    }
  }
  return $domains
}

lock_base_cells
report_scenes base
global_route -start_incremental

# NEW CELLS
# cells.tsv: name, master, group, then PIN=NET. A net written =INSTANCE/PIN is the one on that pin now.
set added {}
set group_of {}
foreach row [read_table cells.tsv] {
  set connections [lassign $row name master group]
  set inst [odb::dbInst_create $block [find_master $master] $name]
  if {$inst eq "NULL"} { error "functional eco: $name could not be made" }
  dict set added $name $group
  foreach connection $connections {
    regexp {^([^=]+)=(.*)$} $connection -> pin net
    if {[string index $net 0] eq "="} {
      regexp {^=(.*)/([^/]+)$} $net -> other other_pin
      set found [[[find_inst $other] findITerm $other_pin] getNet]
      if {$found eq "NULL"} { error "functional eco: $other/$other_pin is unconnected" }
      set net [$found getName]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "functional eco: $master has no pin $pin" }
    $iterm connect [net_named $net]
  }
}

# NEW REGISTERS
# flops.tsv: name, scan master, group, clock gate or port, reset class, data net, output net.
set reset_class {}
foreach row [read_table reset_classes.tsv] {
  dict set reset_class [lindex $row 0] [lrange $row 1 end]
}
set new_flops {}
foreach row [read_table flops.tsv] {
  lassign $row name master group clock reset data output
  set inst [odb::dbInst_create $block [find_master $master] $name]
  if {$inst eq "NULL"} { error "functional eco: $name could not be made" }
  dict set added $name $group
  [$inst findITerm D] connect [net_named $data]
  [$inst findITerm Q] connect [net_named $output]
  dict set new_flops $name [list $group $clock $reset]
}

# CHANGED REGISTERS
# edits.tsv: instance, pin, new net. The old net stays on the new cell that took it over.
set edited 0
foreach row [read_table edits.tsv] {
  lassign $row name pin net
  set iterm [[find_inst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect [net_named $net]
  incr edited
}
puts "ECO netlist: [dict size $added] cells added ([dict size $new_flops] registers), $edited register inputs rewired"

# PLACEMENT OF THE NEW CELLS
# Each group's registers start at the middle of the existing registers named in GROUP_ANCHORS, and
# every other new cell at the mean of the cells that it connects to, in a few rounds. Cells of other
# groups are left out of the mean, so that the counters' cells stay by the output unit and are not drawn
# towards the status record that reads them.
set anchors {}
foreach {group pattern} $::env(GROUP_ANCHORS) {
  set xs 0
  set ys 0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || [dict exists $added [$inst getName]]} continue
    lassign [centre $inst] x y
    incr xs $x
    incr ys $y
    incr count
  }
  if {!$count} { error "functional eco: no instance matches $pattern for group $group" }
  dict set anchors $group [list [expr {$xs / $count}] [expr {$ys / $count}]]
  puts [format "ECO anchor: %s at (%.1f, %.1f) um, by %d cells of %s" $group \
    [expr {$xs / $count / 1000.0}] [expr {$ys / $count / 1000.0}] $count $pattern]
}
# A group's registers stand in rows of eight around its anchor, so that they are placed together.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set placed_in {}
dict for {name group} $added {
  if {![dict exists $anchors $group]} { error "functional eco: group $group has no anchor" }
  set inst [find_inst $name]
  lassign [dict get $anchors $group] x y
  if {[dict exists $new_flops $name]} {
    set index [expr {[dict exists $placed_in $group] ? [dict get $placed_in $group] : 0}]
    dict set placed_in $group [expr {$index + 1}]
    set pitch [expr {[[$inst getMaster] getWidth] + 2 * $site_width}]
    set x [expr {$x + ($index % 8 - 4) * $pitch}]
    set y [expr {$y + ($index / 8 - 3) * 2 * $row_height}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 6} {incr round} {
  dict for {name group} $added {
    if {[dict exists $new_flops $name]} continue
    set inst [find_inst $name]
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        set other_name [$neighbour getName]
        if {[dict exists $added $other_name] && [dict get $added $other_name] ne $group} continue
        lassign [centre $neighbour] x y
        incr xs $x
        incr ys $y
        incr count
      }
    }
    if {$count} { $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}] }
  }
}

# DECAP IN THE WAY
# Decap fills most free sites. New and resized cells are counted in bins of DECAP_BIN um, and each bin
# frees twice its cells' area, taking whole bins of decap ring by ring around it, so that the cells
# find rows free for their width there and not in the nearest free strip.
proc clear_decap {} {
  set bin [ord::microns_to_dbu $::env(DECAP_BIN)]
  set decap_in {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER" || [$master getName] in $::env(FILL_CELLS)} continue
    lassign [centre $inst] x y
    dict lappend decap_in [expr {$x / $bin}],[expr {$y / $bin}] $inst
  }
  set need {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::base_cells $name] && [lindex [dict get $::base_cells $name] 0] eq [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "LOCKED" || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {[dict exists $::settled $name] && [dict get $::settled $name] eq [settled_as $inst]} continue
    lassign [centre $inst] x y
    set box [$inst getBBox]
    dict set need [expr {$x / $bin}],[expr {$y / $bin}] \
      [expr {([dict exists $need [expr {$x / $bin}],[expr {$y / $bin}]] ? [dict get $need [expr {$x / $bin}],[expr {$y / $bin}]] : 0) \
        + 2.0 * [$box dx] * [$box dy]}]
  }
  set cleared 0
  dict for {key area} $need {
    lassign [split $key ,] column row
    set freed 0
    for {set ring 0} {$freed < $area && $ring < 40} {incr ring} {
      for {set dx -$ring} {$dx <= $ring && $freed < $area} {incr dx} {
        for {set dy -$ring} {$dy <= $ring && $freed < $area} {incr dy} {
          if {max(abs($dx), abs($dy)) != $ring} continue
          set other [expr {$column + $dx}],[expr {$row + $dy}]
          if {![dict exists $decap_in $other]} continue
          foreach decap [dict get $decap_in $other] {
            set box [$decap getBBox]
            set freed [expr {$freed + [$box dx] * [$box dy]}]
            odb::dbInst_destroy $decap
            incr cleared
          }
          dict unset decap_in $other
        }
      }
    }
  }
  return $cleared
}

# A cell counts as settled where it stands with the master it was placed with, so that one resized
# since then gets room too.
proc settled_as {inst} {
  list [$inst getLocation] [[$inst getMaster] getName]
}

set settled {}
proc legalize {step} {
  set cleared [clear_decap]
  lock_base_cells
  detailed_placement
  release_base_cells
  foreach inst [new_cells] { dict set ::settled [$inst getName] [settled_as $inst] }
  puts "ECO placement $step: $cleared decap cells gave way"
}
legalize cells

# CLOCKS
# Each new register goes on a leaf of its own branch (the clock gate above it, or the port) with a free
# slot under the fanout limit within CLOCK_REACH um. The rest are grouped by place, up to the limit a
# group, and each group gets a new leaf: a buffer of its neighbour leaf's kind, driven from the nearest
# net of the level above that leaf with a free slot, so that it has as many cells from the clock port
# as its neighbours.
set fanout_limit $::env(CLOCK_FANOUT_LIMIT)
set reach [ord::microns_to_dbu $::env(CLOCK_REACH)]
set census $census_before
set slots {}
dict for {name row} $census {
  lassign $row level loads leaf branch clock
  dict set slots $name [expr {$fanout_limit - $loads}]
}

proc net_place {name} {
  set xs 0
  set ys 0
  set count 0
  foreach iterm [[$::block findNet $name] getITerms] {
    lassign [centre [$iterm getInst]] x y
    incr xs $x
    incr ys $y
    incr count
  }
  list [expr {$xs / max($count, 1)}] [expr {$ys / max($count, 1)}]
}

proc leaf_driver {name} {
  set driver [[$::block findNet $name] getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  return [$driver getInst]
}

set places {}
dict for {name row} $census { dict set places $name [net_place $name] }

set leaves_added {}
set on_leaves 0
set by_branch {}
dict for {name value} $new_flops { dict lappend by_branch [lindex $value 1] $name }
dict for {branch flops} $by_branch {
  set waiting {}
  foreach name $flops {
    set inst [find_inst $name]
    set here [centre $inst]
    set best ""
    dict for {net row} $census {
      lassign $row level loads leaf net_branch
      if {!$leaf || $net_branch ne $branch || [dict get $slots $net] <= 0} continue
      set far [distance $here [dict get $places $net]]
      if {$far <= $reach && ($best eq "" || $far < $best_far)} {
        set best $net
        set best_far $far
      }
    }
    if {$best ne ""} {
      [$inst findITerm CLK] connect [$block findNet $best]
      dict incr slots $best -1
      incr on_leaves
    } else {
      lappend waiting $name
    }
  }

  # Groups of up to the limit, in stripes across the branch's new registers.
  set keyed [lmap name $waiting { lassign [centre [find_inst $name]] x y; list [expr {$y / 40000}] $x $name }]
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
  for {set first 0} {$first < [llength $ordered]} {incr first $fanout_limit} {
    set members [lrange $ordered $first [expr {$first + $fanout_limit - 1}]]
    set xs 0
    set ys 0
    foreach name $members {
      lassign [centre [find_inst $name]] x y
      incr xs $x
      incr ys $y
    }
    set here [list [expr {$xs / [llength $members]}] [expr {$ys / [llength $members]}]]

    # The neighbour leaf: the nearest leaf of the branch.
    set neighbour ""
    dict for {net row} $census {
      lassign $row level loads leaf net_branch
      if {!$leaf || $net_branch ne $branch} continue
      set far [distance $here [dict get $places $net]]
      if {$neighbour eq "" || $far < $neighbour_far} {
        set neighbour $net
        set neighbour_far $far
      }
    }
    if {$neighbour eq ""} { error "functional eco: branch $branch has no leaf" }
    set leaf_level [lindex [dict get $census $neighbour] 0]
    set leaf_master [[[leaf_driver $neighbour] getMaster] getName]

    # The parent: the nearest net of the branch one level above with a free slot.
    set parent ""
    dict for {net row} $census {
      lassign $row level loads leaf net_branch
      if {$level != $leaf_level - 1 || $net_branch ne $branch || $leaf || [dict get $slots $net] <= 0} continue
      set far [distance $here [dict get $places $net]]
      if {$parent eq "" || $far < $parent_far} {
        set parent $net
        set parent_far $far
      }
    }
    if {$parent eq ""} {
      error "functional eco: branch $branch has no net at level [expr {$leaf_level - 1}] with a free slot"
    }
    set index [dict size $leaves_added]
    set buffer [odb::dbInst_create $block [find_master $leaf_master] b0_clock_leaf_$index]
    set leaf_net [odb::dbNet_create $block b0_clock_leaf_${index}_net]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $parent]
    [$buffer findITerm X] connect $leaf_net
    $buffer setLocation {*}$here
    $buffer setPlacementStatus PLACED
    dict set added [$buffer getName] clock
    dict incr slots $parent -1
    foreach name $members { [[find_inst $name] findITerm CLK] connect $leaf_net }
    dict set leaves_added [$buffer getName] [list $leaf_level $leaf_master $parent [llength $members] $branch $neighbour]
    puts [format "ECO clock leaf: %s (%s, level %d) from %s, %d registers of %s, beside %s" [$buffer getName] \
      $leaf_master $leaf_level $parent [llength $members] $branch $neighbour]
  }
}
puts "ECO clock: $on_leaves registers on existing leaves, [dict size $leaves_added] new leaves"
legalize clock

# RESETS AND SCAN ENABLES
# A new register whose reset is constant gets a tie cell of its own. The others take their reset, and
# every new register its scan enable, through buffers of their own, one for up to eight registers of a
# reset class, driven from the nearest net of the class with a free slot: the nets of those trees are
# sized for their loads, and new loads on them broke the transition limit in the first layouts.
proc load_count {net} {
  llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
}

proc nearest_net {here candidates pin} {
  set best ""
  foreach inst $candidates {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [load_count $net] >= $::fanout_limit} continue
    set far [distance $here [centre $inst]]
    if {$best eq "" || $far < $best_far} {
      set best $net
      set best_far $far
    }
  }
  return $best
}

proc in_stripes {names} {
  set keyed [lmap name $names { lassign [centre [find_inst $name]] x y; list [expr {$y / 40000}] $x $name }]
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc branch_buffers {names donors pin prefix} {
  set made 0
  set ordered [in_stripes $names]
  for {set first 0} {$first < [llength $ordered]} {incr first $::fanout_limit} {
    set members [lrange $ordered $first [expr {$first + $::fanout_limit - 1}]]
    set xs 0
    set ys 0
    foreach name $members {
      lassign [centre [find_inst $name]] x y
      incr xs $x
      incr ys $y
    }
    set here [list [expr {$xs / [llength $members]}] [expr {$ys / [llength $members]}]]
    set net [nearest_net $here $donors $pin]
    if {$net eq ""} { error "functional eco: no $pin net with a free slot near [lindex $members 0]" }
    set index [incr ::branch_serial]
    set buffer [odb::dbInst_create $::block [find_master sg13g2_buf_2] ${prefix}_$index]
    set branch [odb::dbNet_create $::block ${prefix}_${index}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation {*}$here
    $buffer setPlacementStatus PLACED
    dict set ::added [$buffer getName] branch
    foreach name $members { [[find_inst $name] findITerm $pin] connect $branch }
    incr made
  }
  return $made
}
set branch_serial 0

set domains [flop_domains $census_before]
set scan_donors {clk {} hclk {}}
dict for {name clock} $domains { dict lappend scan_donors $clock [$block findInst $name] }
set ties 0
set by_reset {}
dict for {name value} $new_flops {
  lassign $value group branch reset
  set inst [find_inst $name]
  if {$reset eq "tiehi"} {
    set tie [odb::dbInst_create $block [find_master sg13g2_tiehi] ${name}_tie]
    set tie_net [odb::dbNet_create $block ${name}_tie_net]
    [$tie findITerm L_HI] connect $tie_net
    [$inst findITerm RESET_B] connect $tie_net
    $tie setLocation {*}[centre $inst]
    $tie setPlacementStatus PLACED
    dict set added [$tie getName] $group
    incr ties
  } else {
    dict lappend by_reset $reset $name
  }
  set clock_net [[[$inst findITerm CLK] getNet] getName]
  if {![dict exists $census_before $clock_net]} {
    set leaf_buffer [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
    set clock_net [[[$leaf_buffer findITerm A] getNet] getName]
  }
  set clock [lindex [dict get $census_before $clock_net] 4]
  dict set new_flops $name [list $group $branch $reset $clock]
}
set reset_buffers 0
dict for {class names} $by_reset {
  set donors [lmap name [dict get $reset_class $class] { find_inst $name }]
  incr reset_buffers [branch_buffers $names $donors RESET_B b0_reset]
}
set all_scan [concat [dict get $scan_donors clk] [dict get $scan_donors hclk]]
set scan_enable_buffers [branch_buffers [dict keys $new_flops] $all_scan SCE b0_scan_enable]
puts "ECO resets: $ties tie cells for constant resets, $reset_buffers reset buffers, $scan_enable_buffers scan enable buffers"

# SCAN
# Each new register joins the chain of the nearest scan register of its clock, just ahead of it:
# chains 0 to 6 shift on clk and chain 7 on hclk, as before.
set stitched {clk 0 hclk 0}
dict for {name value} $new_flops {
  lassign $value group branch reset clock
  set inst [find_inst $name]
  set here [centre $inst]
  set best ""
  foreach donor [dict get $scan_donors $clock] {
    set far [distance $here [centre $donor]]
    if {$best eq "" || $far < $best_far} {
      set best $donor
      set best_far $far
    }
  }
  set previous [[$best findITerm SCD] getNet]
  [$best findITerm SCD] disconnect
  [$inst findITerm SCD] connect $previous
  [$best findITerm SCD] connect [[$inst findITerm Q] getNet]
  dict lappend scan_donors $clock $inst
  dict incr stitched $clock
}
puts "ECO scan: [dict get $stitched clk] registers on the clk chains, [dict get $stitched hclk] on the hclk chain"
legalize resets
report_scenes netlist

# TRANSITION
# Every mode holds scan_en and test_mode constant, which hides the slew on their nets, so both are
# left free for this repair and held again for the hold repair.
set test_ports [get_ports {scan_en test_mode}]
set held {}
dict for {mode sdc} $::env(ECO_MODE_SDC) {
  set_mode $mode
  foreach port $test_ports {
    dict set held $mode [get_full_name $port] [sta::pin_sim_logic_value [sta::get_port_pin $port]]
  }
  unset_case_analysis $test_ports
}
# A new cell of the smallest drive that drives a net longer than LONG_NET um (half the box around its
# pins) takes the next size of its kind, since the estimate of such new wires fell short of extraction
# in the first layouts.
set long_net [ord::microns_to_dbu $::env(LONG_NET)]
set upsized 0
foreach inst [new_cells] {
  set master [$inst getMaster]
  if {![string match *_1 [$master getName]] || [$master getType] eq "CORE_SPACER"} continue
  set net [driven_net $inst]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span < $long_net} continue
  set bigger [$db findMaster [regsub {_1$} [$master getName] _2]]
  if {$bigger eq "NULL"} continue
  $inst swapMaster $bigger
  incr upsized
}
puts "ECO long nets: $upsized new drivers took the next size"
# The repairs run with the base's cells locked, since they may otherwise shift neighbours to make room,
# and with the new registers locked too, since the repair otherwise moved a register towards a far load
# and off its clock leaf (a counter by 1,100 um).
lock_base_cells
foreach name [dict keys $new_flops] { [find_inst $name] setPlacementStatus LOCKED }
repair_design -slew_margin $::env(SLEW_MARGIN)
foreach name [dict keys $new_flops] { [find_inst $name] setPlacementStatus PLACED }
release_base_cells
puts "ECO transition: [name_new_cells b0_repair_] buffers added"
dict for {mode ports} $held {
  set_mode $mode
  dict for {port value} $ports { set_case_analysis $value [get_ports $port] }
}
legalize transition
foreach name $::env(PROBE_NETS) {
  report_net -digits 3 $name
}
report_scenes transition

# HOLD
# Each endpoint that misses hold in some mode and corner gets a delay cell ahead of its pin, the smallest
# that meets the margin where setup keeps its own margin in every scene.
set hold_margin $::env(HOLD_MARGIN)
set setup_margin $::env(SETUP_MARGIN)
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

proc hold_misses {margin} {
  set ends {}
  set paths [sta::find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $margin]
  foreach path $paths {
    set pin [$path pin]
    if {[$pin is_top_level_port]} continue
    set name [get_full_name $pin]
    set slack [sta::time_sta_ui [$path slack]]
    if {![dict exists $ends $name] || $slack < [dict get $ends $name]} { dict set ends $name $slack }
  }
  return $ends
}

proc pin_slack {pin side} {
  get_property $pin slack_$side
}

set delays 0
set short {}
lock_base_cells
for {set pass 1} {$pass <= 3} {incr pass} {
  set misses [hold_misses $hold_margin]
  puts "ECO hold pass $pass: [dict size $misses] endpoints under $hold_margin ns"
  if {![dict size $misses]} break
  dict for {name slack} $misses {
    set pin [get_pins $name]
    set inst [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pin -buffer_name b0_hold_ \
      -net_name b0_hold_net_]
    incr delays
    foreach cell [lrange $delay_cells 1 end] {
      if {[pin_slack $pin min] >= $hold_margin} break
      set smaller [get_property [get_lib_cells -of_objects $inst] name]
      replace_cell $inst $cell
      if {[pin_slack $pin max] < $setup_margin} {
        replace_cell $inst $smaller
        break
      }
    }
    if {[pin_slack $pin max] < $setup_margin || [pin_slack $pin min] < 0} {
      dict set short $name [format "hold %.3f ns, setup %.3f ns" [pin_slack $pin min] [pin_slack $pin max]]
    }
  }
}
release_base_cells
puts "ECO hold: $delays delay cells added"
dict for {name text} $short { puts "ECO hold short: $name $text" }
legalize hold
check_placement
report_scenes hold

# WORST NEW PATHS
# The worst setup paths through the new registers, in the func mode at each corner.
set new_pins [lmap name [dict keys $new_flops] { get_pins $name/D }]
foreach scene [sta::scenes] {
  if {![string match func_* [$scene name]]} continue
  report_checks -path_delay max -scenes [$scene name] -to $new_pins -group_path_count 3 -format end -digits 3
  report_checks -path_delay min -scenes [$scene name] -to $new_pins -group_path_count 3 -format end -digits 3
}

# CHANGED NETS
# Every net of a new, resized or moved cell loses its wires and is routed again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_cells $name]} {
    lassign [dict get $base_cells $name] master location orient
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
  }
}
foreach row [read_table edits.tsv] {
  set net [[[find_inst [lindex $row 0]] findITerm [lindex $row 1]] getNet]
  dict set changed [$net getName] $net
}
set rerouted 0
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO routing: [dict size $changed] nets changed, $rerouted of them had wires"

# ROUTING
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1

# ANTENNAS
for {set round 1} {$round <= 3 && [check_antennas -report_file $out/antenna_$round.rpt]} {incr round} {
  lock_base_cells
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin 30
  release_base_cells
  name_new_cells b0_antenna_
  detailed_route -output_drc $out/route_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1
}
if {[file size $out/route_drc.rpt]} {
  error "functional eco: detailed routing left violations, listed in $out/route_drc.rpt"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# SUMMARY
set moved 0
set resized 0
set removed 0
foreach name [dict keys $base_cells] {
  lassign [dict get $base_cells $name] master location orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {[[$db findMaster $master] getType] ne "CORE_SPACER"} { incr removed }
    continue
  }
  if {[$inst getMaster] ne [find_master $master]} { incr resized }
  if {[[$inst getMaster] getType] ne "CORE_SPACER" && $location ne [$inst getLocation]} { incr moved }
}
set kinds {}
foreach inst [new_cells] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set name [$inst getName]
  dict incr kinds [expr {[dict exists $added $name] ? [dict get $added $name] : [lindex [split $name _] 1]}]
}
puts "ECO summary: [llength [lmap inst [new_cells] { if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue; set inst }]]\
  cells added ($kinds), $removed removed, $resized resized, $moved of $base_logic moved"
puts "ECO decap: $decap_before before, [count_decap] after"

# OUTPUT
write_db $out/final.odb
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $out/final.def
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $out/final.v

# GDS
exec $::env(PYTHON_EXE) $::env(UTILS_DIR)/generate_klayout_tech.py --template $::env(KLAYOUT_TECH_FILE) \
  --output $out/klayout.lyt --lef-files {*}$::env(LEF_FILES) --reference-dir $out \
  --map-files {*}[glob $::env(PLATFORM_DIR)/*.map] >@ stdout 2>@ stderr
exec klayout -zz -rd design_name=[$block getName] -rd in_def=$out/final.def -rd in_files=$::env(GDS_FILES) \
  -rd seal_file= -rd out_file=$out/final.gds -rd tech_file=$out/klayout.lyt -rd layer_map= \
  -r $::env(UTILS_DIR)/def2stream.py >@ stdout 2>@ stderr

# EXTRACTION
set tech [ord::get_db_tech]
set lef [open $::env(TECH_LEF)]
set layer ""
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
    set type ""
  } elseif {$layer eq ""} {
    continue
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> found]} {
    set type $found
  } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    [$tech findLayer $layer] setResistance $ohms
  }
}
close $lef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/final.spef
puts "ECO written to $out"
