# SCAN ENABLE
set block [ord::get_db_block]
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
  error "scan swap: the port scan_en is missing"
}
set scan_enable [$scan_enable getNet]

# SWAP
# A flop's scan twin has two more pins (SCD, SCE), so odb cannot swap the master in place: the twin is
# made beside it, takes over its connections and then its name.
set swapped 0
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm SCE] ne "NULL"} continue

  set twin_name [regsub {^sg13g2_d} [$master getName] sg13g2_sd]
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin_name eq [$master getName] || $twin eq "NULL"} {
    error "scan swap: [$inst getName] ([$master getName]) has no scan twin"
  }

  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $twin "${name}_scan"]
  if {[$inst isPlaced]} {
    $scan_inst setOrient [$inst getOrient]
    $scan_inst setLocation {*}[$inst getLocation]
    $scan_inst setPlacementStatus [$inst getPlacementStatus]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flops take their scan twins"
