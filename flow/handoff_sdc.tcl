# DESIGN
# Every corner is loaded, so that the port budgets count from the register nearest the mean clock
# arrival at all three, as they do at sign-off.
define_corners {*}[dict keys $::env(CORNER_LIBS)]
dict for {corner files} $::env(CORNER_LIBS) {
  foreach lib $files {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(FINAL_DB)
read_spef $::env(SPEF_FILE)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(SDC_FILE)

# DRIVING CELLS
# write_sdc names the first corner's library in every set_driving_cell, and a session with another
# corner then stops (STA-0115). The option is dropped, so the cell is found in whichever corner is loaded.
set file [open $::env(SDC_FILE)]
set constraints [read $file]
close $file
set file [open $::env(SDC_FILE) w]
puts -nonewline $file [regsub -all -line {^(set_driving_cell .*)-library \S+ } $constraints {\1}]
close $file
