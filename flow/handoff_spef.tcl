# DESIGN
read_db $::env(FINAL_DB)

# VIA RESISTANCE
# The extraction rules describe the metals only, so each cut takes its resistance from its layer. The
# database holds the platform's estimate values there, a tenth of the kit's on Via1 to Via4, so every cut
# layer is given its value from the technology LEF again.
set tech [ord::get_db_tech]
set lef [open $::env(TECH_LEF)]
set layer ""
set cuts 0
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
    puts "Via resistance: $layer $ohms ohm"
    incr cuts
  }
}
close $lef
if {!$cuts} {
  error "extraction: the technology LEF gave no via resistance"
}

# EXTRACTION
# The kit's rules hold a single model (DensityModel 0), so the one SPEF serves all three corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
