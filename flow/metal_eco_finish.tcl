# LAYOUT
# The merged layout: the edited netlist with every kept wire, and the new branches joined to them.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(MERGED_DEF)
set block [ord::get_db_block]
set out $::env(ECO_DIR)

# DONT_TOUCH
# The derivative's kept instances and nets, spares used or not, are kept again.
set kept [open $out/dont_touch.txt]
set count 0
while {[gets $kept line] >= 0} {
  lassign $line kind name
  set object [expr {$kind eq "instance" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} { error "metal eco: no $kind $name to keep" }
  $object setDoNotTouch 1
  incr count
}
close $kept
puts "ECO dont_touch: $count instances and nets kept"

# CHECKS
# The rules and the connections by metal, as the router reads them, and the antenna rules; any finding
# stops the stage. The instance count must be the derivative's.
set baseline [open $out/baseline.txt]
lassign [gets $baseline] -> instances -> wiring_faults
close $baseline
detailed_route -check_only -output_drc $out/check_drc.rpt -verbose 0
set report [open $out/check_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
if {$violations} { error "metal eco: $violations rule violations in the merged layout, listed in $out/check_drc.rpt" }
set faults [check_wiring]
if {$faults > $wiring_faults} { error "metal eco: $faults wiring faults in the merged layout, $wiring_faults before" }
if {[check_antennas -report_file $out/antenna.rpt]} {
  error "metal eco: antenna violations, listed in $out/antenna.rpt"
}
if {[llength [$block getInsts]] != $instances} {
  error "metal eco: [llength [$block getInsts]] instances, where the derivative has $instances"
}
puts "ECO checks: no rule violation, wiring fault or antenna violation"

# OUTPUT
# As in the flow's final DEF, the routing blockages are left out, and the netlist has no physical cells.
write_db $out/final.odb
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
puts "ECO written to $out"
