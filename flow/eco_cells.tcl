# Procedures of the routed repairs of mtu (flow/eco.tcl, flow/detail_route.tcl)

# Every cell's location and master, to find what a repair touched
proc cell_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $cells
}

proc cell_unchanged {cells inst} {
  set name [$inst getName]
  return [expr {[dict exists $cells $name]
                && [dict get $cells $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]}]
}

# Only new and resized cells are legalized: the others are locked, so that
# their wires stay valid, and placed again afterwards
proc legalize_changed {block cells} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [cell_unchanged $cells $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Every net on a new, moved or resized cell loses its wires; returns how many
proc unroute_changed {block cells} {
  set touched [dict create]
  foreach inst [$block getInsts] {
    if {[cell_unchanged $cells $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $touched]
}
