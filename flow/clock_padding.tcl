# Clock tree cells keep free sites beside them, so that the detailed router
# can take their non-leaf nets straight up to M5 instead of along M2 to M4
proc pad_clock_tree {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
      continue
    }
    set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    lappend names [$inst getName]
  }
  set_placement_padding -instances [get_cells $names] -left $::env(CTS_TREE_PADDING) -right $::env(CTS_TREE_PADDING)
  puts "Clock tree cells padded: [llength $names]"
}
