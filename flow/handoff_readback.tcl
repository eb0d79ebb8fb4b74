# DESIGN
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FINAL_DB)
read_spef $::env(SPEF_FILE)

# CONSTRAINTS
# The written SDC must stand alone: one corner loaded, and no port budget procedures defined.
read_sdc $::env(SDC_FILE)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
