# Floorplan of mtu: scan flip-flops, outline, macros, pins and taps
source flow/load.tcl
read_physical
read_verilog $build/1_synth.v
link_design $::env(DESIGN)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

source flow/scan_swap.tcl

# Core from the measured cell area, scan flip-flops included
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization [expr {$::env(FLOOR_UTILIZATION) / 100.0}]
set aspect $::env(FLOOR_ASPECT)
if {[info exists ::env(FLOOR_CORE_SIZE)] && $::env(FLOOR_CORE_SIZE) ne ""} {
  lassign $::env(FLOOR_CORE_SIZE) core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set core_width [expr {sqrt($core_area / $aspect)}]
  set core_height [expr {$core_width * $aspect}]
}

# Width on two sites, height on eight rows
set core_width [expr {round($core_width / 0.108) * 0.108}]
set core_height [expr {round($core_height / 2.16) * 2.16}]
set margin $::env(FLOOR_CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set west $margin
set south $margin
set east [expr {$margin + $core_width}]
set north [expr {$margin + $core_height}]

# Macros, found by master and name
proc find_macros {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName] -> first second]} {
      lappend found [list $first $second [$inst getName]]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count $master instances matching $pattern, found [llength $found]"
  }
  return [lsort -index 2 $found]
}

# Macros sit on the site grid in x and on the M4 track grid in y, which keeps
# their pins on track. Snapping goes down, so a macro flush with the east or
# north edge stays inside the core.
proc place {name x y orientation} {
  set margin $::env(FLOOR_CORE_MARGIN)
  set x [expr {$margin + floor(($x - $margin) / 0.054 + 1e-6) * 0.054}]
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [[ord::get_db_block] findInst $name] setPlacementStatus LOCKED
}

set small [[ord::get_db] findMaster fakeram_256x64]
set large [[ord::get_db] findMaster fakeram_256x128]
set small_width [expr {[$small getWidth] / double($dbu)}]
set small_height [expr {[$small getHeight] / double($dbu)}]
set large_width [expr {[$large getWidth] / double($dbu)}]
set large_height [expr {[$large getHeight] / double($dbu)}]
set channel $::env(FLOOR_CHANNEL)
set pair_width [expr {2 * $small_width + $channel}]
set stack_pitch [expr {ceil($small_height / 0.048 + 1e-6) * 0.048 + 0.192}]

# North band: one cluster of four ways for each translation bank, pins facing
# the compare logic in the cluster's channel. Bank 0 at the west, bank 1 east.
foreach entry [find_macros fakeram_256x64 {translate.*bank(\d).*way(\d)} 8] {
  lassign $entry bank way name
  set left [expr {$bank == 0 ? $west : $east - $pair_width}]
  set x [expr {$way % 2 == 0 ? $left : $left + $small_width + $channel}]
  set top_row [expr {floor(($north - $small_height) / 0.048) * 0.048}]
  set y [expr {$way < 2 ? $top_row : $top_row - $stack_pitch}]
  place $name $x $y [expr {$way % 2 == 0 ? "MY" : "R0"}]
}

# Middle band, centred between the other two
set middle [expr {$south + $large_height + ($core_height - 3 * $large_height) / 2.0}]
set middle [expr {round($middle / 0.048) * 0.048}]

# Descriptor queue at the west as a facing pair around the intake channel
foreach entry [find_macros fakeram_256x128 {intake.*queue_(even|odd)()} 2] {
  lassign $entry parity - name
  if {$parity eq "even"} {
    place $name $west $middle MY
  } else {
    place $name [expr {$west + $large_width + $channel}] $middle R0
  }
}

# Scoreboard stacked at the east, pins facing the slot logic, with room for
# the launch registers between it and the east edge
set park_x [expr {$east - $::env(FLOOR_LAUNCH_GAP) - $small_width}]
foreach entry [find_macros fakeram_256x64 {scoreboard.*park_(low|high)()} 2] {
  lassign $entry half - name
  set y [expr {$half eq "low" ? $middle : $middle + $stack_pitch}]
  place $name $park_x $y R0
}

# South band: payload as two facing pairs, banks 0 and 1 on the write side
# (west) and banks 2 and 3 on the read side (east)
foreach entry [find_macros fakeram_256x128 {payload.*bank(\d)()} 4] {
  lassign $entry bank - name
  set left [expr {$bank < 2 ? $west : $east - $pair_width}]
  if {$bank % 2 == 0} {
    place $name $left $south MY
  } else {
    place $name [expr {$left + $large_width + $channel}] $south R0
  }
}

# Keep-out around every macro
set halo [expr {round($::env(FLOOR_MACRO_HALO) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

# Pins by edge, each interface kept together and in bit order
proc interface_pins {prefixes} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set bit -1
    regexp {\[(\d+)\]$} $name -> bit
    foreach prefix $prefixes position [lsearch -all $prefixes *] {
      if {[string match $prefix $name]} {
        lappend names [list $position $bit $name]
        break
      }
    }
  }
  if {![llength $names]} {
    error "no pins match $prefixes"
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $names]] {lindex $entry 2}]
}

proc pin_region {edge from to names} {
  set_io_pin_constraint -region "$edge:[format %.3f $from]-[format %.3f $to]" \
    -pin_names $names -group -order
}

set band_top [expr {$south + $large_height}]
set middle_top [expr {$middle + $large_height}]
set inner_west [expr {$west + $pair_width + $::env(FLOOR_MACRO_HALO)}]
set inner_east [expr {$east - $pair_width - $::env(FLOOR_MACRO_HALO)}]
set centre [expr {($west + $east) / 2.0}]

# The west and east interfaces span their bands (doc/spec.rst, Pins by
# edge): each pin on the M4 track nearest its even share of the band, in bit
# order from the south. Grouped in a region, place_pins packed each of them
# at its minimum distance of two tracks: on run U the 142 payload-read pins
# took 13.5 um of the south band's 84, all behind the bank 3 macro, and the
# global router led pr_rsp_data[27] round the macro's north end (79.4 ps).
proc spread_pins {edge from to names} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $::env(PIN_LAYER_H)]] getGridY]
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set die [$block getDieArea]
  # The pin's centre, 0.04 um inside the edge, where the placer puts it
  set x [expr {$edge eq "left" ? [$die xMin] / double($dbu) + 0.04 : [$die xMax] / double($dbu) - 0.04}]
  set step [expr {($to - $from) / double([llength $names])}]
  if {$step * $dbu < 2 * $pitch} {
    error "[llength $names] pins do not fit between $from and $to um"
  }
  set index 0
  foreach name $names {
    set track [expr {round((($from + ($index + 0.5) * $step) * $dbu - $origin) / double($pitch))}]
    place_pin -pin_name $name -layer $::env(PIN_LAYER_H) -pin_size {0.084 0.024} -force_to_die_boundary \
      -location [list $x [expr {($origin + $track * $pitch) / double($dbu)}]]
    incr index
  }
}

spread_pins left $middle $middle_top [interface_pins {desc_*}]
spread_pins left $south $band_top [interface_pins {pw_*}]
spread_pins right $middle $middle_top [interface_pins {launch_*}]
spread_pins right $south $band_top [interface_pins {pr_*}]
pin_region top $inner_west $centre [interface_pins {walk_*}]
pin_region top $centre $inner_east [interface_pins {l2_*}]
pin_region bottom $inner_west [expr {$centre - 4}] \
  [interface_pins {hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hrdata* hresp irq}]
pin_region bottom [expr {$centre - 4}] [expr {$centre + 4}] [interface_pins {hresetn hclk clk rst_n}]
pin_region bottom [expr {$centre + 4}] $inner_east [interface_pins {scan_en test_mode scan_in* scan_out*}]

place_pins -hor_layers $::env(PIN_LAYER_H) -ver_layers $::env(PIN_LAYER_V) -min_distance 2 -min_distance_in_tracks

# Taps, with rows cut around the macros
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $::env(FLOOR_MACRO_HALO) -halo_width_y $::env(FLOOR_MACRO_HALO)

# Cells fixed by the floorplan go into one row from x on, clear of the taps
proc place_fixed {insts x y} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set site [expr {round(0.054 * $dbu)}]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= $x && $x < [$box xMax]} {
      set target $row
    }
  }
  set box [$target getBBox]
  set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP} && [[$inst getBBox] yMin] == [$box yMin]} {
      lappend taps [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
  }
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] {
    set width [[$inst getMaster] getWidth]
    foreach tap $taps {
      if {$x < [lindex $tap 1] && [lindex $tap 0] < $x + $width} {
        set x [expr {[lindex $tap 1] + $site}]
      }
    }
    $inst setOrient [$target getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width + 4 * $site}]
  }
}

proc find_cells {master_pattern name_pattern} {
  set found [lmap inst [[ord::get_db_block] getInsts] {
    if {![string match $master_pattern [[$inst getMaster] getName]] || ![string match $name_pattern [$inst getName]]} {
      continue
    }
    set inst
  }]
  if {![llength $found]} {
    error "no $master_pattern cells match $name_pattern"
  }
  return $found
}

# Root clock gates in one row just above the clock pins, so that the tree
# starts from them at the south centre
set gates [find_cells ICG* u_clock_reset.u_gate_*]
place_fixed $gates [expr {$centre - 0.62 * [llength $gates]}] [expr {$south + 0.6}]
puts "Root clock gates: [llength $gates] fixed at the south centre"

# Outline and utilization
set handle [open $reports/floorplan.txt w]
puts $handle [format "core %.3f x %.3f um (%.0f um2), die %.3f x %.3f um" \
  $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height]
puts $handle [format "cells %.1f um2, macros %.1f um2, utilization %.2f%%" $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $handle [format "aspect %.3f" [expr {$core_height / $core_width}]]
close $handle
puts [exec cat $reports/floorplan.txt]

write_db $build/2_floorplan.odb
