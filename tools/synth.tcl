proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top [setting SYNTH_TOP occ_top]
set netlist [setting SYNTH_NETLIST build/occ/synth.v]
set reports [setting SYNTH_REPORTS build/occ/synth_reports]
set stages [setting SYNTH_STAGES build/occ/synth_stages]
set sdc [setting SYNTH_SDC constraints/occ_func.sdc]
file mkdir [file dirname $netlist] $reports

# SOURCES
set sources [setting SYNTH_SOURCES ""]
if {$sources eq ""} {
    set sources [list rtl/occ_pkg.sv]
    foreach file [lsort [glob rtl/*.sv]] {
        if {$file ni $sources} { lappend sources $file }
    }
}

# LIBRARIES
# The first Liberty file sets the units, so the macros come last. A level with other macros names their
# slow-corner Liberty files (SYNTH_MACRO_LIBS).
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_libs [setting SYNTH_MACRO_LIBS [list \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib]]
foreach macro_lib $macro_libs {
    read_liberty $macro_lib
}

# Without the technology LEF the wires come from the library's wire load model, which is far too heavy here.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# CELLS
# Clock gates come only from the RTL, scan flops only from the scan swap, and delay cells only from hold repair.
set_dont_use -quiet {
    sg13g2_IOPad* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sdf* sg13g2_dlygate* sg13g2_sighold
    sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dfrbp_2
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count 8

# REGISTERS
# Registers keep their RTL names and polarity, and constant or equal ones stay, so that the
# equivalence and RTL checks can pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -off

# DESIGN
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
# A variant may ask for more effort (SYNTH_EFFORT); the base builds at the default.
set effort [setting SYNTH_EFFORT ""]
if {$effort eq ""} {
    synthesize -stages $stages
} else {
    synthesize -stages $stages -effort $effort
}

# REPORTS
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_design_area > $reports/area.txt
report_checks -path_count 20 -digits 3 > $reports/paths.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/design_rules.txt

# Cell counts leave the macros out, and logic cells also the buffers and tie cells.
set cells 0
set buffers 0
set ties 0
set macros 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    incr cells
    if {[get_property $cell is_buffer]} { incr buffers }
    if {[string match sg13g2_tie* [get_property $cell ref_name]]} { incr ties }
    set cell_area [expr {$cell_area + [get_property $cell area]}]
}
set counts [open $reports/counts.txt w]
puts $counts "cells $cells"
puts $counts "buffers $buffers"
puts $counts "ties $ties"
puts $counts "logic_cells [expr {$cells - $buffers - $ties}]"
puts $counts "cell_area_um2 [format %.1f $cell_area]"
puts $counts "macros $macros"
puts $counts "macro_area_um2 [format %.1f $macro_area]"
close $counts

write_netlist $netlist
