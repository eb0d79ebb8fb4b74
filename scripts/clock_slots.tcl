# Free load slots of every clock net of a routed layout, by clock and by level.
# A level is the number of clock cells between the clock port and the net. A net's free slots are the
# fanout limit less its loads. Leaves are nets whose loads are all registers or macros.
foreach name {DB FANOUT_LIMIT REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL environment: $name is not set"
    exit 1
  }
}
read_db $::env(DB)
set block [ord::get_db_block]
set limit $::env(FANOUT_LIMIT)
set report [open $::env(REPORT) w]

proc say {text} {
  puts $text
  puts $::report $text
}

# CLOCK CELLS
# Buffers, inverters, delay cells and clock gates pass the clock on. Every other load ends it.
proc passes_clock {master} {
  regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)_} [$master getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# TRAVERSAL
# Each clock port's net is level 0. A clock gate's own enable pin is not followed.
set rows {}
foreach clock {clk hclk} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL"} {
    puts "FAIL clock port $clock not found"
    exit 1
  }
  set frontier [list [list [$bterm getNet] 0 port]]
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry net level branch
      set loads 0
      set registers 0
      set cells 0
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        set master [$inst getMaster]
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
        if {[passes_clock $master] && [$master getType] ne "BLOCK"} {
          if {[regexp {slgcp|lgcp} [$master getName]] && [$iterm getMTerm] ne [$master findMTerm CLK]} continue
          incr cells
          set child [output_net $inst]
          if {$child ne "NULL"} {
            set child_branch [expr {[regexp {slgcp|lgcp} [$master getName]] ? [$inst getName] : $branch}]
            lappend next [list $child [expr {$level + 1}] $child_branch]
          }
        } else {
          incr registers
        }
      }
      set kind [expr {$cells == 0 ? "leaf" : ($registers == 0 ? "inner" : "mixed")}]
      set cx [expr {[llength $xs] ? [tcl::mathop::+ {*}$xs] / [llength $xs] / 1000.0 : 0}]
      set cy [expr {[llength $ys] ? [tcl::mathop::+ {*}$ys] / [llength $ys] / 1000.0 : 0}]
      lappend rows [list $clock $level [$net getName] $kind $loads $registers [expr {$limit - $loads}] $branch $cx $cy]
    }
    set frontier $next
  }
}

# BY LEVEL
say [format "%-5s %5s %6s %6s %6s %6s %8s %8s" clock level nets leaves loads regs free "nets>0"]
foreach clock {clk hclk} {
  set levels [lsort -integer -unique [lmap row $rows { if {[lindex $row 0] ne $clock} continue; lindex $row 1 }]]
  foreach level $levels {
    set nets 0
    set leaves 0
    set loads 0
    set registers 0
    set free 0
    set open 0
    foreach row $rows {
      lassign $row c l name kind n r f
      if {$c ne $clock || $l != $level} continue
      incr nets
      if {$kind eq "leaf"} { incr leaves }
      incr loads $n
      incr registers $r
      incr free [expr {max($f, 0)}]
      if {$f > 0} { incr open }
    }
    say [format "%-5s %5d %6d %6d %6d %6d %8d %8d" $clock $level $nets $leaves $loads $registers $free $open]
  }
}
set over [lmap row $rows { if {[lindex $row 6] >= 0} continue; lindex $row 2 }]
say "nets over the fanout limit of $limit: [llength $over] $over"

# GATED BRANCHES
# Each clock gate's subtree: its nets by level, leaves, loads and free slots.
say ""
say [format "%-44s %5s %6s %6s %6s %6s" "gate" level nets leaves regs free]
foreach gate [lsort -unique [lmap row $rows { lindex $row 7 }]] {
  if {$gate eq "port"} continue
  foreach level [lsort -integer -unique [lmap row $rows { if {[lindex $row 7] ne $gate} continue; lindex $row 1 }]] {
    set nets 0
    set leaves 0
    set registers 0
    set free 0
    foreach row $rows {
      lassign $row c l name kind n r f g
      if {$g ne $gate || $l != $level} continue
      incr nets
      if {$kind eq "leaf"} { incr leaves }
      incr registers $r
      incr free [expr {max($f, 0)}]
    }
    say [format "%-44s %5d %6d %6d %6d %6d" $gate $level $nets $leaves $registers $free]
  }
}

# NETS
# Every clock net with its place (mean of its loads, um), for the ECO's choice of sinks.
say ""
say [format "%-5s %5s %-8s %5s %5s %5s %9s %9s %-40s %s" clock level kind loads regs free x y branch net]
foreach row [lsort -index 1 -integer $rows] {
  lassign $row clock level name kind loads registers free branch x y
  say [format "%-5s %5d %-8s %5d %5d %5d %9.1f %9.1f %-40s %s" $clock $level $kind $loads $registers $free $x $y $branch $name]
}
close $report
puts "PASS clock slot census written to $::env(REPORT)"
