# SRAM CLOCK PINS
# The 12 macro clock pins are taken off the clock nets here and hung on a branch of their own after the
# register tree is built (flow/post_cts.tcl), so that the tree builder balances the registers alone.
# The branch is clocked ahead of the registers, which gives the read paths more time and covers the hold
# time of the macro inputs. Each pin's former net is kept for the branch, which needs the clock gate of
# the hit-map banks.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match {[AB]_CLK} $pin]} continue
    lappend ::sram_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins: [llength $::sram_clock_pins] taken off the register tree"
