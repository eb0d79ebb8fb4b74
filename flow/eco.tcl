# LIBRARIES
# CORNER_LIBS pairs each corner's name with its Liberty files, and every corner is timed in every mode.
set corner_libs $::env(CORNER_LIBS)
dict for {corner libs} $corner_libs {
  foreach lib $libs {
    if {![file readable $lib]} { error "eco: no Liberty file $lib" }
    read_liberty $lib
  }
}

# BASE
set out $::env(ECO_DIR)
file mkdir $out
read_db $::env(BASE_DB)
source $::env(SET_RC_TCL)
set block [ord::get_db_block]

# PARASITICS AND SCENES
# The sign-off parasitics of the base stand for its wires. New and rerouted nets are estimated until
# the layout is extracted again at the end.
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
puts "ECO fill: $fill_removed fill cells removed, decap $decap_before before and [count_decap] after"

# BASE CELLS
# Name, master, place and status of every cell before the edits.
set base_cells {}
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}

proc new_cells {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::base_cells [$inst getName]]} { lappend found $inst }
  }
  return $found
}

# The repairs name their own cells, so each step's new cells are renamed after their kind.
proc name_new_cells {prefix} {
  set count 0
  foreach inst [new_cells] {
    if {[string match eco_* [$inst getName]]} continue
    $inst rename $prefix[incr ::eco_serial]
    incr count
  }
  return $count
}
set eco_serial 0

# Unchanged cells are locked through the edits and the placement, so that only new and resized cells move.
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

lock_base_cells
report_scenes base
global_route -start_incremental

# SRAM LEAD
# A level that sets SRAM_LEAD_WINDOW (least and most lead at the slow corner, least at the fast one, in
# ns) has the lead measured in the func mode on the base's parasitics. A lead outside the window resizes
# the trim to the candidate of SRAM_CLOCK_TRIM_CELLS that brings both corners inside, nearest the middle
# of the slow window, and the placement and routing below take it like any resized cell. This comes
# before the repairs, so that hold is mended against the new lead.
if {[info exists ::env(SRAM_LEAD_WINDOW)] && $::env(SRAM_LEAD_WINDOW) ne ""} {
  source [file join [file dirname [info script]] sram_lead.tcl]
  if {[llength $::env(SRAM_LEAD_WINDOW)] != 3 || [lsearch -not [lmap value $::env(SRAM_LEAD_WINDOW) { string is double -strict $value }] 1] >= 0} {
    error "eco: SRAM_LEAD_WINDOW needs three numbers"
  }
  lassign $::env(SRAM_LEAD_WINDOW) slow_least slow_most fast_least
  if {![dict exists $::env(ECO_MODE_SDC) func]} { error "eco: the SRAM lead is measured in the func mode" }
  set lead_scenes {}
  foreach speed {slow fast} {
    set corner [lsearch -inline -glob [dict keys $corner_libs] ${speed}_*]
    if {$corner eq ""} { error "eco: CORNER_LIBS has no $speed corner for the SRAM lead" }
    lappend lead_scenes func_$corner
  }
  proc lead_inside {slow fast} {
    expr {$slow >= $::slow_least && $slow <= $::slow_most && $fast >= $::fast_least}
  }

  set lead_pins [sram_lead_pins]
  set original [trim_master]
  lassign [lmap scene $lead_scenes { sram_lead $lead_pins $scene }] slow_before fast_before
  set window [format "window %.3f to %.3f ns slow, %.3f ns fast" $slow_least $slow_most $fast_least]
  if {[lead_inside $slow_before $fast_before]} {
    puts [format "ECO lead: %.3f ns slow, %.3f ns fast, inside the %s, trim %s kept" \
      $slow_before $fast_before $window $original]
  } else {
    set middle [expr {($slow_least + $slow_most) / 2}]
    set best {}
    puts [format "SRAM trim  %-42s %9s %9s" master "slow (ns)" "fast (ns)"]
    foreach row [trim_leads [trim_masters $::env(SRAM_CLOCK_TRIM_CELLS)] $lead_scenes] {
      lassign $row master slow fast
      puts [format "SRAM trim  %-42s %9.3f %9.3f" $master $slow $fast]
      if {![lead_inside $slow $fast]} continue
      if {![llength $best] || abs($slow - $middle) < abs([lindex $best 1] - $middle)} { set best $row }
    }
    if {![llength $best]} {
      error [format "eco: the SRAM lead, %.3f ns slow and %.3f ns fast with %s, leaves the %s, and no\
        trim master brings it inside" $slow_before $fast_before $original $window]
    }
    lassign $best master slow_after fast_after
    swap_trim $master
    puts [format "ECO lead before: %.3f ns slow, %.3f ns fast with trim %s, outside the %s" \
      $slow_before $fast_before $original $window]
    puts [format "ECO lead after: %.3f ns slow, %.3f ns fast with trim %s, on the base's parasitics" \
      $slow_after $fast_after $master]
  }
}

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

# Nets whose worst pin is within SLEW_MARGIN percent of its limit, or over it.
set slew_margin $::env(SLEW_MARGIN)
proc slew_misses {{net ""}} {
  set rows 5000
  set options [expr {$net eq "" ? {} : [list -net $net]}]
  with_output_to_variable text { report_check_types -max_slew -max_count $rows -digits 3 {*}$options }
  set nets {}
  set count 0
  set near 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+} $line -> name limit slew]} continue
    incr count
    if {$slew <= $limit * (1 - $::slew_margin / 100.0)} continue
    incr near
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set found [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $nets $found] || $slew > [dict get $nets $found]} { dict set nets $found $slew }
  }
  if {$near == $rows} { error "eco: over $rows pins are near their slew limit" }
  return $nets
}

# Drivers are resized first, to the smallest size that keeps the margin. Clock buffers may only be resized.
# Where ECO_KEEP_REGISTER_SIZES is 1, registers keep their size and their nets are buffered instead,
# because a wider flip-flop among the packed read registers at a macro's pins finds no free site with its
# neighbours locked.
set keep_register_sizes [expr {[info exists ::env(ECO_KEEP_REGISTER_SIZES)] && $::env(ECO_KEEP_REGISTER_SIZES) eq "1"}]
set resized 0
dict for {net slew} [slew_misses] {
  set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
  if {[llength $driver] != 1} continue
  set inst [get_cells -of_objects $driver]
  set cell [get_lib_cells -of_objects $inst]
  if {$keep_register_sizes && [regexp {^sg13g2_(s?df|dl)} [get_property $cell name]]} continue
  set area [get_property $cell area]
  set original [get_property $cell name]
  set sizes {}
  foreach other [sta::find_equiv_cells $cell] {
    if {[get_property $other area] > $area} { lappend sizes [list [get_property $other area] [get_property $other name]] }
  }
  set fixed 0
  foreach size [lsort -real -index 0 $sizes] {
    replace_cell $inst [lindex $size 1]
    if {![dict size [slew_misses $net]]} {
      set fixed 1
      break
    }
  }
  if {$fixed} {
    puts [format "ECO resize: %s %s to %s, %.3f ns before" [get_full_name $inst] $original [lindex $size 1] $slew]
    incr resized
  } else {
    replace_cell $inst $original
  }
}

# What sizing alone can't mend is buffered.
repair_design -slew_margin $slew_margin
puts "ECO transition: $resized drivers resized, [name_new_cells eco_slew_] buffers added,\
  [dict size [slew_misses]] nets left within the margin"

dict for {mode ports} $held {
  set_mode $mode
  dict for {port value} $ports { set_case_analysis $value [get_ports $port] }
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
for {set pass 1} {$pass <= 3} {incr pass} {
  set misses [hold_misses $hold_margin]
  puts "ECO hold pass $pass: [dict size $misses] endpoints under $hold_margin ns"
  if {![dict size $misses]} break
  dict for {name slack} $misses {
    set pin [get_pins $name]
    set inst [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pin -buffer_name eco_hold_ \
      -net_name eco_hold_net_]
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
puts "ECO hold: $delays delay cells added"
dict for {name text} $short { puts "ECO hold short: $name $text" }
report_scenes hold

# DECAP IN THE WAY
# Decap fills most free sites of the base, and its cells are locked with the rest. Each new or resized
# cell takes the place of the decap cells within its own width of where the repair put it, so that it
# is placed there and not in the nearest free strip.
set decap_at {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER" || [$master getName] in $::env(FILL_CELLS)} continue
  set box [$inst getBBox]
  dict lappend decap_at [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set placed_anew {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_cells $name] && [lindex [dict get $base_cells $name] 0] eq [[$inst getMaster] getName]} continue
  lappend placed_anew $inst
}
# Where ECO_DECAP_WIDENING is 1, each cell's window then widens by its width a step, and its rows by one
# above and below every other step, until the decap cleared for it covers what it adds (its area, or its growth
# when resized), because many resizes side by side left no free strip within one width and the
# legalizer moved them hundreds of um.
set widening [expr {[info exists ::env(ECO_DECAP_WIDENING)] && $::env(ECO_DECAP_WIDENING) eq "1"}]
set cleared 0
foreach inst $placed_anew {
  set box [$inst getBBox]
  set need [expr {double([$box dx]) * [$box dy]}]
  if {[dict exists $base_cells [$inst getName]]} {
    set before [[ord::get_db] findMaster [lindex [dict get $base_cells [$inst getName]] 0]]
    set need [expr {$need - double([$before getWidth]) * [$before getHeight]}]
  }
  set freed 0.0
  set steps [expr {$widening ? 8 : 1}]
  for {set step 1} {$step <= $steps && ($step == 1 || $freed < $need)} {incr step} {
    set reach [expr {$step * [$box dx]}]
    set rows [expr {($step - 1) / 2 * [$box dy]}]
    foreach y [dict keys $decap_at] {
      if {$y < [$box yMin] - [$box dy] - $rows || $y > [$box yMax] + $rows} continue
      set kept {}
      foreach entry [dict get $decap_at $y] {
        lassign $entry left right decap
        if {$right > [$box xMin] - $reach && $left < [$box xMax] + $reach} {
          set decap_box [$decap getBBox]
          set freed [expr {$freed + [$decap_box dx] * [$decap_box dy]}]
          odb::dbInst_destroy $decap
          incr cleared
        } else {
          lappend kept $entry
        }
      }
      dict set decap_at $y $kept
    }
  }
}
puts "ECO decap: $cleared decap cells give way to new and resized cells"

# PLACEMENT
lock_base_cells
detailed_placement
release_base_cells
check_placement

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
# Rerouted long nets can break the antenna rules again. Diodes go in with the base cells locked, and each
# round is routed again.
for {set round 1} {$round <= 3 && [check_antennas -report_file $out/antenna_$round.rpt]} {incr round} {
  lock_base_cells
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin 30
  release_base_cells
  name_new_cells eco_antenna_
  detailed_route -output_drc $out/route_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1
}

if {[file size $out/route_drc.rpt]} {
  error "eco: detailed routing left violations, listed in $out/route_drc.rpt"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
puts "ECO fill: decap [count_decap] at the end"

# OUTPUT
write_db $out/final.odb

# As in the flow's final DEF, the routing blockages are left out, and the netlist has no physical cells.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $out/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $out/final.v

# GDS
# KLayout merges the cells' and macros' layouts under the DEF, as the flow's final stage does. Its
# technology file finds the LEFs relative to the DEF's folder.
exec $::env(PYTHON_EXE) $::env(UTILS_DIR)/generate_klayout_tech.py --template $::env(KLAYOUT_TECH_FILE) \
  --output $out/klayout.lyt --lef-files {*}$::env(LEF_FILES) --reference-dir $out \
  --map-files {*}[glob $::env(PLATFORM_DIR)/*.map] >@ stdout 2>@ stderr
exec klayout -zz -rd design_name=[$block getName] -rd in_def=$out/final.def -rd in_files=$::env(GDS_FILES) \
  -rd seal_file= -rd out_file=$out/final.gds -rd tech_file=$out/klayout.lyt -rd layer_map= \
  -r $::env(UTILS_DIR)/def2stream.py >@ stdout 2>@ stderr

# EXTRACTION
# As for the hand-off SPEF: each cut layer takes its resistance from the technology LEF, and the kit's
# rules give the metals. The database is written before, because this changes its technology.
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
