# SRAM CLOCK PINS OFF THE TREE BUILDER
# The tree builder puts SRAM clock pins on a macro tree of their own, whose
# arrival differs from the registers' by up to 150 ps and costs thousands of
# hold buffers. The pins are taken off here and joined to the nearest leaf of
# the register tree in post_cts.tcl, so that they arrive with the registers.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins taken off the tree builder"
