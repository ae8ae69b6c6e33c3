# Design rule check of a routed database, tile by tile, for the clock layer
# repair
#
# The repair's router holds the other nets as special wiring and does not
# judge corner spacing against them (run AB), so each result is checked as
# plain routing here. One check over the whole die writes no report in this
# installation, so the die is checked in tiles.
read_db $::env(CLOCK_LAYER_DRC_DB)
set_thread_count $::env(THREADS)

set die [[ord::get_db_block] getDieArea]
set tiles 4
set width [expr {([$die xMax] - [$die xMin] + $tiles - 1) / $tiles}]
set height [expr {([$die yMax] - [$die yMin] + $tiles - 1) / $tiles}]
set report [open $::env(CLOCK_LAYER_DRC_REPORT) w]
for {set column 0} {$column < $tiles} {incr column} {
  for {set row 0} {$row < $tiles} {incr row} {
    set x0 [expr {[$die xMin] + $column * $width}]
    set y0 [expr {[$die yMin] + $row * $height}]
    set tile $::env(CLOCK_LAYER_DRC_REPORT).tile
    file delete $tile
    drt::check_drc -output_file $tile -box [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
    if {![file exists $tile]} {
      error "check_drc wrote no report for the tile at $x0 $y0"
    }
    set stream [open $tile]
    puts -nonewline $report [read $stream]
    close $stream
  }
}
close $report
