set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "corner"}]
set session [expr {[info exists ::env(MODEL_CHECK_SESSION)] ? $::env(MODEL_CHECK_SESSION) : "flat"}]

# TOLERANCE
# 5 ps either way. Inputs are compared with flat timing in the model writer's own context (below), which
# leaves the model's own terms, measured on the base at the three corners: interpolation between input
# slew breakpoints up to 0.16 ps, interpolation between load breakpoints up to 3.0 ps (first interval),
# an input port's net taken as a lumped load up to 1.1 ps, and max clock-to-output entries up to 3.8 ps
# later than flat timing. Their worst cases add to 3.9 ps on one side and 4.9 ps on the other.
set tolerance 0.005

proc fail {message} {
  puts "FAIL model check $::corner: $message"
  exit 1
}

# Runs a step with its messages kept, so that an error among them ends the check.
proc step {what command} {
  set ::messages ""
  set failed [catch { tee -variable ::messages $command } message]
  foreach line [split $::messages "\n"] {
    if {[regexp {^\[ERROR|^Error} $line]} { fail "$what: [string trim $line]" }
  }
  if {$failed} { fail "$what: $message" }
}

# INPUTS
foreach name {FINAL_DB SPEF_FILE LIB_FILES MODEL_LIB MODEL_SDC CLOCK_PERIODS REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { fail "$name is not set" }
}
foreach file [concat $::env(FINAL_DB) $::env(SPEF_FILE) $::env(LIB_FILES) $::env(MODEL_LIB) $::env(MODEL_SDC)] {
  if {![file readable $file] || [file size $file] == 0} { fail "$file is missing or empty" }
}
set periods $::env(CLOCK_PERIODS)
if {[llength $periods] == 0 || [llength $periods] % 2} { fail "CLOCK_PERIODS '$periods' is no list of clocks and periods" }
dict for {clock period} $periods {
  if {![string is double -strict $period] || $period <= 0} { fail "the period of $clock, '$period', is no time in ns" }
}

# SDC LINES
# The model was written in the SDC's mode, with its derates and its false paths from or to ports, so both
# sessions take those lines over. The clock crossings are cut by clock groups instead.
set sdc_lines {}
foreach file $::env(MODEL_SDC) {
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {[regexp {^set_(case_analysis|timing_derate)\s} $line] || [regexp {^set_false_path\s.*\[get_ports\s} $line]} {
      lappend sdc_lines $line
    }
  }
  close $channel
}

# WRITER'S CONTEXT
# The model writer times each input's setup entries with every other data input at the design's
# transition limit, and its hold entries with them at 0. It has no setting of its own for either, so the
# limit is read as the writer's session meets it, from the first file of MODEL_SDC and the files that
# this one sources.
set sdc_files {}
foreach file $::env(MODEL_SDC) {
  dict set sdc_files [file tail $file] $file
}
proc transition_limit {file} {
  set limit ""
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {[regexp {^source\s.*?([^\s/\[\]]+\.sdc)\]?$} $line -> name]} {
      if {![dict exists $::sdc_files $name]} { fail "$file sources $name, which MODEL_SDC lacks" }
      set inner [transition_limit [dict get $::sdc_files $name]]
      if {$inner ne ""} { set limit $inner }
    } elseif {[regexp {^set_max_transition\s} $line]} {
      if {![regexp {^set_max_transition\s+(\S+)\s+\[current_design\]$} $line -> limit]
          || ![string is double -strict $limit] || $limit <= 0} {
        fail "the SDC line '$line' is no transition limit of the design in ns"
      }
    }
  }
  close $channel
  return $limit
}
set setup_context [transition_limit [lindex $::env(MODEL_SDC) 0]]
if {$setup_context eq ""} {
  fail "the SDC sets no transition limit on the design, and the model writer would take the library's default"
}
set hold_context 0.0

# The others' transitions can only raise an input's setup and hold requirements, so one that drops by
# more than 0.5 ps in context fails the check.
set context_floor -0.0005

# CONSTRAINTS
# What the model holds was measured against flat timing of the base. Its setup and hold tables contain the
# SDC's derates, while its clock-to-output arcs do not, since a chip derates those itself, and it
# contains no clock uncertainty. Both sessions therefore apply the SDC's derates, which scale delays and
# leave checks alone, and neither sets an uncertainty. The model's arcs count from its clock pin with the
# tree inside only if the clock is propagated: with an ideal clock the router takes the model's tree
# delay off again (0.8 to 1.8 ns at the slow corner), so the model's clocks are propagated too.
# Ports are driven and loaded as the block's own constraints have it. Each session sets the driving cells
# itself, because the flat one first reads the slews of the writer's context without them.
proc constrain {} {
  set groups {}
  dict for {clock period} $::periods {
    create_clock -name $clock -period $period [get_ports $clock]
    lappend groups -group $clock
  }
  set_propagated_clock [all_clocks]
  set_clock_groups -asynchronous {*}$groups
  foreach line $::sdc_lines {
    step "SDC line '$line'" [list uplevel #0 $line]
  }
  set_load 0.020 $::outputs
}

# PORT TIMES
# Each clock in turn gives every data port a delay of 0, so that a slack reads as the setup or hold
# requirement of an input, or as the clock-to-output time of an output. The groups leave other clocks'
# paths untimed.
proc port_time {port period side edge} {
  set slack [get_property $port slack_${side}_$edge]
  if {![string is double -strict $slack] || abs($slack) > 1e20} { return untimed }
  if {$side eq "max"} { return [expr {$period - $slack}] }
  if {[get_property $port direction] eq "input"} { return [expr {-$slack}] }
  return $slack
}

proc measure {} {
  set found {}
  dict for {clock period} $::periods {
    set_input_delay 0 -clock $clock $::data_inputs
    set_output_delay 0 -clock $clock $::outputs
    foreach port [concat $::data_inputs $::outputs] {
      foreach side {max min} {
        foreach edge {rise fall} {
          dict set found [get_full_name $port] $clock $side $edge [port_time $port $period $side $edge]
        }
      }
    }
    unset_input_delay -clock $clock $::data_inputs
    unset_output_delay -clock $clock $::outputs
  }
  return $found
}

proc split_ports {} {
  set ::data_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni [dict keys $::periods]} { lappend ::data_inputs $port }
  }
  set ::outputs [all_outputs]
}

# MODEL SESSION
# The model is linked under a netlist of its own, which the flat session writes, in a second run of the
# router, because a design linked from Liberty alone can't share a session with a database.
if {$session eq "model"} {
  foreach lib $::env(LIB_FILES) {
    step "Liberty $lib" [list read_liberty $lib]
  }
  step "model $::env(MODEL_LIB)" [list read_liberty $::env(MODEL_LIB)]
  set block $::env(MODEL_CHECK_BLOCK)
  set cells [get_lib_cells -quiet */$block]
  if {[llength $cells] != 1} { fail "$::env(MODEL_LIB) holds [llength $cells] cells named $block, where 1 was expected" }
  set pins {}
  foreach pin [get_lib_pins -of_objects [lindex $cells 0]] {
    dict set pins [get_name $pin] [get_property $pin direction]
  }

  # PORTS
  set faults 0
  dict for {name direction} $::env(MODEL_CHECK_PORTS) {
    if {![dict exists $pins $name]} {
      puts "FAIL model check $corner: $name is missing in the model"
      incr faults
    } elseif {[dict get $pins $name] ne $direction} {
      puts "FAIL model check $corner: $name is an $direction of the block and an [dict get $pins $name] of the model"
      incr faults
    }
  }
  foreach name [dict keys $pins] {
    if {![dict exists $::env(MODEL_CHECK_PORTS) $name]} {
      puts "FAIL model check $corner: the model has a pin $name, which the block lacks"
      incr faults
    }
  }
  if {$faults} { exit 1 }

  step "wrapper $::env(MODEL_CHECK_WRAPPER)" [list read_verilog $::env(MODEL_CHECK_WRAPPER)]
  step "link" [list link_design model_check_top]
  if {[llength [get_cells *]] != 1} { fail "the wrapper links [llength [get_cells *]] cells, where 1 was expected" }

  split_ports
  constrain
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X $::data_inputs
  set channel [open $::env(MODEL_CHECK_TIMES) w]
  puts $channel [measure]
  close $channel
  exit 0
}

# FLAT SESSION
foreach lib $::env(LIB_FILES) {
  step "Liberty $lib" [list read_liberty $lib]
}
step "database $::env(FINAL_DB)" [list read_db $::env(FINAL_DB)]
step "SPEF $::env(SPEF_FILE)" [list read_spef $::env(SPEF_FILE)]
set block [current_design]
foreach clock [dict keys $periods] {
  if {[get_ports -quiet $clock] eq ""} { fail "the block has no clock port $clock" }
}
split_ports
constrain

# INPUTS IN CONTEXT
# Each input is timed once more with its own driving cell and every other data input at the writer's
# transitions. A driving cell can't be taken off a port again, so the others' transitions are carried
# over as the slews that they give at their loads, set on those pins, and the input being timed gets the
# slews of its own drive back on its loads. Setup reads the late slews and hold the early ones, so one
# timing update serves both. A slew set on a pin retimes the whole block, which costs about 0.2 s an input.
proc load_slews {pins} {
  lmap pin $pins {
    lmap {side edge} {max rise max fall min rise min fall} {
      set slew [get_property $pin slew_${side}_$edge]
      if {![string is double -strict $slew]} { fail "[get_full_name $pin] has no $side $edge slew" }
      set slew
    }
  }
}

proc set_load_slews {pins slews} {
  foreach pin $pins values $slews {
    foreach {side edge} {max rise max fall min rise min fall} slew $values {
      set_assigned_transition -$side -$edge $slew $pin
    }
  }
}

set loads {}
foreach port $data_inputs {
  dict set loads [get_full_name $port] [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
}
set_input_transition -max $setup_context $data_inputs
set_input_transition -min $hold_context $data_inputs
set context_slews [dict map {name pins} $loads { load_slews $pins }]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set own_slews [dict map {name pins} $loads { load_slews $pins }]
set flat [measure]

set started [clock milliseconds]
dict for {name pins} $loads {
  set_load_slews $pins [dict get $context_slews $name]
}
set in_context {}
dict for {clock period} $periods {
  set_input_delay 0 -clock $clock $data_inputs
  set_output_delay 0 -clock $clock $outputs
  foreach port $data_inputs {
    set name [get_full_name $port]
    set own [lmap {side edge} {max rise max fall min rise min fall} { dict get $flat $name $clock $side $edge }]
    if {[lsort -unique $own] eq "untimed"} {
      dict set in_context $name $clock [dict get $flat $name $clock]
      continue
    }
    set pins [dict get $loads $name]
    set_load_slews $pins [dict get $own_slews $name]
    foreach side {max min} {
      foreach edge {rise fall} {
        dict set in_context $name $clock $side $edge [port_time $port $period $side $edge]
      }
    }
    set_load_slews $pins [dict get $context_slews $name]
  }
  unset_input_delay -clock $clock $data_inputs
  unset_output_delay -clock $clock $outputs
}

# The own slews go back on every load, and the block must then time as it did at its own drive.
dict for {name pins} $loads {
  set_load_slews $pins [dict get $own_slews $name]
}
set restored [measure]
foreach port $data_inputs {
  set name [get_full_name $port]
  dict for {clock sides} [dict get $flat $name] {
    dict for {side edges} $sides {
      dict for {edge time} $edges {
        set again [dict get $restored $name $clock $side $edge]
        if {($time eq "untimed") != ($again eq "untimed") || ($time ne "untimed" && abs($again - $time) > 1e-5)} {
          fail "$name $side $edge ($clock) times at $again ns with its own slews set back, and at $time ns before"
        }
      }
    }
  }
}
puts [format "inputs timed in context in %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]

# WRAPPER
# Every signal port of the block, bus or bit, meets the model's pin of the same name.
set ports {}
set buses {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  dict set ports $name $direction
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
  } else {
    dict set buses $name {}
  }
  dict set directions [lindex [split $name {[}] 0] $direction
}
set declarations {}
set connections {}
dict for {base bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  lappend declarations "  [dict get $directions $base] $range$base;"
  lappend connections "    .$base\($base\)"
}
set stem [file rootname $::env(REPORT)]
set wrapper ${stem}_wrapper.v
set channel [open $wrapper w]
puts $channel "module model_check_top ([join [dict keys $buses] {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  $block model (\n[join $connections ",\n"]\n  );"
puts $channel "endmodule"
close $channel

# MODEL
set times ${stem}_model.txt
file delete $times
set ::env(MODEL_CHECK_SESSION) model
set ::env(MODEL_CHECK_BLOCK) $block
set ::env(MODEL_CHECK_PORTS) $ports
set ::env(MODEL_CHECK_WRAPPER) $wrapper
set ::env(MODEL_CHECK_TIMES) $times
set failed [catch { exec [info nameofexecutable] -no_init -threads [thread_count] -exit [info script] 2>@1 } output]
set channel [open ${stem}_model.log w]
puts $channel $output
close $channel
foreach line [split $output "\n"] {
  if {[string match "FAIL *" $line]} { puts $line }
}
if {$failed || ![file exists $times]} { fail "the model session failed, see ${stem}_model.log" }
set channel [open $times]
set model [read $channel]
close $channel

# NOT COMPARED
# Ports that the SDC holds constant or leaves without a check are named with that reason.
set reasons {}
foreach line $sdc_lines {
  if {[regexp {^set_timing_derate} $line]} continue
  set sides {max min}
  if {[regexp {^set_false_path.*-hold} $line]} { set sides min }
  if {[regexp {^set_false_path.*-setup} $line]} { set sides max }
  set reason "[lindex $line 0] in the SDC"
  foreach {match pattern} [regexp -all -inline {\[get_ports\s+([^\]]+)\]} $line] {
    foreach port [get_ports -quiet {*}$pattern] {
      foreach side $sides {
        dict set reasons [get_full_name $port] $side $reason
      }
    }
  }
}

# COMPARISON
proc shown {time} {
  if {$time eq "untimed"} { return - }
  format %.4f $time
}

set rows {}
set failures {}
set skipped {}
set compared {}
set compared_ports {}
set largest 0.0
set largest_at none
set largest_context 0.0
set largest_context_at none
foreach name [lsort -dictionary [dict keys $ports]] {
  if {[dict exists $periods $name]} continue
  set direction [dict get $ports $name]
  foreach side {max min} {
    if {$direction eq "input"} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
    } else {
      set check "$side clock-to-output"
    }
    set timed 0
    dict for {clock period} $periods {
      set cells [list $name $clock $check]
      set verdict ""
      set worst -1
      set context untimed
      set context_fault 0
      foreach edge {rise fall} {
        set a [dict get $flat $name $clock $side $edge]
        set b [dict get $model $name $clock $side $edge]
        if {$direction eq "input"} {
          set own $a
          set a [dict get $in_context $name $clock $side $edge]
          if {($a eq "untimed") != ($own eq "untimed")} {
            lappend failures "$name $check ($clock) $edge: timed [expr {$a eq "untimed" ? "at own drive" : "in context"}] only"
            set context_fault 1
          } elseif {$a ne "untimed"} {
            set term [expr {$a - $own}]
            if {$context eq "untimed" || abs($term) > abs($context)} { set context $term }
            if {$term > $largest_context} {
              set largest_context $term
              set largest_context_at "$name $check $edge"
            }
            if {$term < $context_floor} {
              lappend failures [format "%s %s (%s) %s: %.4f ns in context, %.4f ns at own drive, a context term of %.4f ns below the floor of %s ns" \
                $name $check $clock $edge $a $own $term $context_floor]
              set context_fault 1
            }
          }
        }
        lappend cells [shown $a] [shown $b]
        if {$a eq "untimed" && $b eq "untimed"} continue
        if {$a eq "untimed" || $b eq "untimed"} {
          set verdict [expr {$a eq "untimed" ? "timed in the model only" : "timed in the block only"}]
          set verdict_edge $edge
        } elseif {abs($b - $a) > $worst} {
          set worst [expr {abs($b - $a)}]
          set worst_edge $edge
          set worst_times [list $b $a]
        }
      }
      if {$verdict eq "" && $worst < 0} continue
      set timed 1
      dict set compared $direction $side $name 1
      dict set compared_ports $name 1
      lappend cells [shown $context]
      if {$verdict ne ""} {
        lappend cells - $verdict
        lappend failures "$name $check ($clock) $verdict_edge: $verdict"
      } else {
        if {$worst > $largest} {
          set largest $worst
          set largest_at "$name $check $worst_edge"
        }
        if {$worst > $tolerance} {
          lappend cells [format %.4f $worst] over
          lappend failures [format "%s %s (%s) %s: model %.4f ns, flat %.4f ns, %.4f ns apart" \
            $name $check $clock $worst_edge {*}$worst_times $worst]
        } else {
          lappend cells [format %.4f $worst] [expr {$context_fault ? "context" : "ok"}]
        }
      }
      lappend rows $cells
    }
    if {!$timed} {
      set reason "no timed path in the block or the model"
      if {[dict exists $reasons $name $side]} { set reason [dict get $reasons $name $side] }
      lappend skipped [list $name $check $reason]
    }
  }
}

# REPORT
proc count {direction side} {
  expr {[dict exists $::compared $direction $side] ? [dict size [dict get $::compared $direction $side]] : 0}
}
set total [dict size $compared_ports]
set counts "[count input max] inputs for setup, [count input min] for hold,\
  [count output max] outputs for max and [count output min] for min clock-to-output"
set largest_text [format "largest difference %.4f ns (%s), largest context term %.4f ns (%s)" \
  $largest $largest_at $largest_context $largest_context_at]
if {[llength $failures]} {
  set verdict "FAIL model check $corner: [llength $failures] checks failed at $tolerance ns; $total ports compared ($counts), $largest_text"
} else {
  set verdict "PASS model check $corner: $total ports within $tolerance ns of flat timing ($counts), $largest_text"
}

set channel [open $::env(REPORT) w]
puts $channel "Model check at $corner"
puts $channel ""
puts $channel [format "%-12s %s" model $::env(MODEL_LIB)]
puts $channel [format "%-12s %s" database $::env(FINAL_DB)]
puts $channel [format "%-12s %s" parasitics $::env(SPEF_FILE)]
puts $channel [format "%-12s %s" clocks [join [lmap {clock period} $periods { string cat "$clock $period ns" }] ", "]]
puts $channel [format "%-12s %s ns" tolerance $tolerance]
puts $channel [format "%-12s other inputs at %s ns for setup, %s ns for hold" context $setup_context $hold_context]
puts $channel ""
puts $channel "Times in ns: setup and hold requirements of inputs and clock-to-output times of outputs, against"
puts $channel "the clock port's edge, with the clock trees propagated and the SDC's derates. Each input is timed"
puts $channel "flat with its own driving cell and the other data inputs in the model writer's context, and the"
puts $channel "context column gives that time less the one with every input at its own drive, for the edge"
puts $channel "where the two differ most."
puts $channel ""
set format "%-14s %-5s %-21s %10s %10s %10s %10s %10s %10s  %s"
puts $channel [format $format port clock check "flat rise" "model rise" "flat fall" "model fall" context difference verdict]
foreach cells $rows {
  puts $channel [format $format {*}$cells]
}
puts $channel ""
puts $channel "Not compared"
foreach entry $skipped {
  puts $channel [format "%-14s %-21s %s" {*}$entry]
}
foreach clock [dict keys $periods] {
  puts $channel [format "%-14s %-21s %s" $clock "" "clock port"]
}
puts $channel ""
foreach failure $failures {
  puts $channel "FAIL model check $corner: $failure"
}
puts $channel $verdict
close $channel

foreach failure $failures {
  puts "FAIL model check $corner: $failure"
}
puts $verdict
exit [expr {[llength $failures] > 0}]
