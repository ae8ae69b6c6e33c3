# Clock transition on the tree's own nets, at the slow corner
#
# The builder places a tree buffer where its cluster was formed, which can be
# far from the buffers it drives. On run X one BUFx12f of the clk_payload
# tree stood 25 um west of the fifteen leaf buffers it drove; placement
# parasitics read 39.9 ps at their inputs, and after a detour of the
# detailed route (63 um of wire for about 40) sign-off's extraction read up
# to 55.9 ps at SS. A stronger driver does not mend that: with the driver
# swapped to SLVT on the routed database the worst input read 53.6 ps, since
# the wire makes most of the transition. The long wire belongs on the light
# side of the buffer, the net into its one input pin.
#
# repair_tree_slew therefore moves the driver of each tree net over
# CTS_TREE_SLEW (ps, placement parasitics, slow corner) toward the centre of
# its loads, the whole way or half of it, and keeps a move only where the
# worse of the two nets (the driver's own and the one into it) improves.
# Only nets whose loads are all tree buffers are moved: leaf nets, with
# their register and port budgets, are left to the port balancing, the
# clock gates and the root stay where the floorplan put them. The moved
# buffers are legalised by the detailed placement that follows.

# Mean of the pins' centres, in database units
proc pin_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc tree_net_driver {net} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {![is_tree_input $iterm] || [string match ICG* $master]} {
      return ""
    }
    lappend loads $iterm
  }
  if {$driver eq "" || ![llength $loads]} {
    return ""
  }
  set inst [$driver getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [[$inst findITerm A] getNet] eq "NULL"
      || [$inst getPlacementStatus] ni {PLACED SUGGESTED}} {
    return ""
  }
  return [list $inst $loads]
}

# Worst transition at the input pins of a net, placement parasitics as last
# estimated; a pin without a figure is an error, never a zero
proc tree_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      error "Tree slew: no timing pin $name on [$net getName]"
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "Tree slew: $name has no transition ($slew)"
    }
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

proc tree_nets_over {limit} {
  set over {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set entry [tree_net_driver $net]
    if {$entry eq ""} {
      continue
    }
    set slew [tree_net_slew $net]
    if {$slew > $limit} {
      lappend over [list $slew $net {*}$entry]
    }
  }
  return [lsort -real -decreasing -index 0 $over]
}

# Worse of a moved driver's two nets: its own and the one into it
proc tree_move_slew {inst net} {
  return [expr {max([tree_net_slew $net], [tree_net_slew [[$inst findITerm A] getNet]])}]
}

# Each round judges its moves together, since a timing update of the whole
# block takes about ten seconds: every driver over the limit goes the whole
# way to the centre of its loads, those that gained nothing go half the way,
# and those that gained nothing there either go back. Two drivers that share
# a net wait for different rounds, so that each move is judged on nets that
# no other move of its round changed. A move lengthens the net into the
# driver, which can take that net over the limit in turn; its driver is
# then moved in a later round. A driver that no move improved is tried again
# only once its nets have become worse.
proc repair_tree_slew {label} {
  set limit $::env(CTS_TREE_SLEW)
  set moves 0
  set stuck [dict create]
  for {set round 1} {$round <= $::env(CTS_TREE_SLEW_ROUNDS)} {incr round} {
    estimate_parasitics -placement
    set over [tree_nets_over $limit]
    puts [format "Tree slew %s, round %d: %d tree nets over %.1f ps" $label $round [llength $over] $limit]
    set trials {}
    set touched [dict create]
    foreach entry $over {
      lassign $entry first net inst loads
      set input [[$inst findITerm A] getNet]
      if {[dict exists $touched [$net getName]] || [dict exists $touched [$input getName]]} {
        continue
      }
      set now [tree_move_slew $inst $net]
      if {[dict exists $stuck [$inst getName]] && $now <= [dict get $stuck [$inst getName]] + 1.0} {
        continue
      }
      dict set touched [$net getName] 1
      dict set touched [$input getName] 1
      # Centre of the load pins, for the centre of the driver
      lassign [pin_centre $loads] x y
      set box [$inst getBBox]
      set xc [expr {$x - ([$box xMax] - [$box xMin]) / 2.0}]
      set yc [expr {$y - ([$box yMax] - [$box yMin]) / 2.0}]
      lassign [$inst getLocation] x0 y0
      lappend trials [list $inst $net [llength $loads] $x0 $y0 $xc $yc $now]
    }
    if {![llength $trials]} {
      break
    }
    set pending $trials
    set kept {}
    foreach fraction {1.0 0.5} {
      foreach trial $pending {
        lassign $trial inst net count x0 y0 xc yc before
        $inst setLocation [expr {round($x0 + $fraction * ($xc - $x0))}] [expr {round($y0 + $fraction * ($yc - $y0))}]
      }
      estimate_parasitics -placement
      set next {}
      foreach trial $pending {
        lassign $trial inst net count x0 y0 xc yc before
        set after [tree_move_slew $inst $net]
        if {$after < $before - 0.5} {
          lappend kept [list {*}$trial $fraction $after]
        } else {
          lappend next $trial
        }
      }
      set pending $next
    }
    foreach trial $pending {
      lassign $trial inst net count x0 y0 xc yc before
      $inst setLocation $x0 $y0
      dict set stuck [$inst getName] $before
      puts [format "Tree slew: %s (%s, %d loads) left, %.1f ps, no move improved it" \
              [$inst getName] [$net getName] $count $before]
    }
    foreach trial $kept {
      lassign $trial inst net count x0 y0 xc yc before fraction after
      lassign [$inst getLocation] x1 y1
      puts [format "Tree slew: %s (%s, %d loads) moved %.1f um (%.1f of the way), worst of its two nets %.1f to %.1f ps" \
              [$inst getName] [$net getName] $count \
              [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([ord::microns_to_dbu 1])}] $fraction $before $after]
    }
    incr moves [llength $kept]
    if {![llength $kept] && [llength $trials] == [llength $pending]} {
      break
    }
  }
  estimate_parasitics -placement
  set over [tree_nets_over $limit]
  puts [format "Tree slew %s: %d moves, %d tree nets over %.1f ps after them%s" $label $moves \
          [llength $over] $limit [join [lmap entry $over {format ", %s %.1f" [[lindex $entry 1] getName] [lindex $entry 0]}] ""]]
  return $moves
}
