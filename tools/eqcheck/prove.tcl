set options [dict create -top occ_top -synth gatesyn -equiv eqcheck -damage 0]
foreach {key value} $argv { dict set options $key $value }

# A job that cannot be set up ends with 5, as eqcheck does, so that it never reads as a verdict.
proc fail {text} {
    puts stderr "prove.tcl: $text"
    exit 5
}

foreach key {-job -netlist -folder -stages -sources -libs} {
    if {![dict exists $options $key]} { fail "$key is missing" }
}
dict with options {}
set template [file dirname [file normalize [info script]]]/${-job}.yaml
foreach path [list $template ${-netlist} ${-stages} {*}${-sources} {*}${-libs}] {
    if {![file exists $path]} { fail "$path is missing" }
}

# Scan outputs carry the chains in the layout and are tied low in the RTL.
proc drop_ports {text top ports} {
    if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\)\\s*;" $text -> range]} {
        error "no header of module $top"
    }
    set kept {}
    foreach name [split [string range $text {*}$range] ,] {
        if {[string trim $name] ni $ports} { lappend kept [string trim $name] }
    }
    set text [string replace $text {*}$range [join $kept ", "]]

    # The output becomes a wire, unless the netlist declares one already.
    foreach port $ports {
        set output "^\\s*output\\s+(\\\[\[^\\\]\]*\\\]\\s*)?$port\\s*;\[^\\n\]*\\n"
        if {![regexp -line -indices -- $output $text line]} { error "no output $port" }
        regexp -line -- $output $text -> width
        set wire "^\\s*wire\\s+(\\\[\[^\\\]\]*\\\]\\s*)?$port\\s*;"
        set replacement [expr {[regexp -line -- $wire $text] ? "" : " wire $width$port;\n"}]
        set text [string replace $text {*}$line $replacement]
    }
    return $text
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# WORK FOLDER
# The checker refuses paths through links and inputs in its own folder.
file delete -force ${-folder}
file mkdir ${-folder}/in
set folder [exec realpath ${-folder}]

# REFERENCE
set libraries [concat {*}[lmap lib ${-libs} { list --lib $lib }]]
set removed [expr {${-job} eq "layout" ? [list --remove-port scan_out] : {}}]
if {[catch {
    exec ${-synth} ref --top ${-top} {*}$libraries {*}$removed --findings $folder/in/ref.findings \
        -o $folder/in/ref.v {*}${-sources} >@ stdout 2>@ stderr
} message]} {
    fail "the reference was not written: $message"
}

# NETLIST
set netlist [read_text ${-netlist}]
if {${-job} eq "layout" && [catch { drop_ports $netlist ${-top} scan_out } netlist]} {
    fail "scan outputs not removed: $netlist"
}
if {${-damage} && ![regsub {\msg13g2_nand2_1\M} $netlist sg13g2_nor2_1 netlist]} {
    fail "no gate to change"
}
write_text $folder/in/net.v $netlist
file copy ${-stages} $folder/in/stages

# JOB
set quoted [join [lmap lib ${-libs} { format '%s' [file normalize $lib] }] ", "]
write_text $folder/job.yaml [string map [list @LIBERTY@ $quoted] [read_text $template]]

cd $folder
set status [catch { exec ${-equiv} --config job.yaml >@ stdout 2>@ stderr } message options]
if {$status == 0} { exit 0 }
if {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS"} { exit [lindex [dict get $options -errorcode] 2] }
fail $message
