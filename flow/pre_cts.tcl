# SRAM CLOCK BRANCH
# The macros' clock pins are clocked ahead of the registers, which gives the read paths (clock to DOUT
# up to 6.86 ns at the slow corner) that much more time and covers the hold time of the macro inputs
# (up to 1.38 ns). The tree builds this latency as skew on a branch of its own, and then removes it.
set sram_lead 0.8
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[string match {[AB]_CLK} [[$iterm getMTerm] getName]]} {
      lappend sram_clock_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
puts "SRAM clock pins: [llength $sram_clock_pins], $sram_lead ns ahead"
set_clock_latency -$sram_lead $sram_clock_pins
