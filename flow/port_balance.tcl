# Port registers' clock arrivals, balanced after the tree is built.
#
# Sign-off wants every register on a port path clocked within 5% of the
# period of the mean arrival of its clock's port registers. The tree builder
# balances each root gate's tree on its own, so a leaf that serves port
# registers far from its gate's tree centre, or a whole gate's tree, can sit
# well off that mean. Sourced from cts.tcl once the tree, its trunks and the
# macro buffers are in place and the SDC has been read with the built tree.
# cts.tcl then runs, with the clock net repair after each:
#  - port_balance_pass, twice: a leaf whose port registers arrive late has
#    its branch moved up the tree of its own gate, one level a round, while
#    that brings it closer to the mean and the new parent's driver stands
#    within CTS_MAX_WIRE_LENGTH of the branch, so that the clock net repair
#    adds no repeater back; port registers that arrive early get a buffer of
#    their own on their leaf net (insert_buffer -load_pins), up to
#    CTS_PORT_DELAY_STAGES deep. Every offending leaf takes one step a round
#    and the parasitics are estimated once a round;
#  - port_rehang: a register still late joins a nearby leaf of its own tree;
#  - port_branch_rehang: a leaf still late, with no leaf of its tree near,
#    has its branch hung on the net of its tree that predicts the arrival
#    nearest the mean.
# A move that did not help is undone. No register or branch leaves the tree
# of its own root gate, so clock gating is unchanged.
#
# Arrivals are read at the slow corner on placement parasitics. On run C
# these gave the latest port register 60 ps over the mean where sign-off
# read 58 ps, and the earliest 60 ps under it where sign-off read 48 ps, so
# CTS_PORT_SKEW sits well inside the 55.6 ps limit.

set port_skew_target $::env(CTS_PORT_SKEW)
set port_delay_master [get_lib_cells $::env(CTS_PORT_DELAY_BUFFER)]
set port_delay_stages $::env(CTS_PORT_DELAY_STAGES)

# Registers on paths from data inputs and to outputs, by clock pin
proc port_register_pins {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk hclk}} {
      lappend inputs $port
    }
  }
  set cells [dict create]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    # An output port as endpoint (a path straight through) has no instance
    catch {dict set cells [get_full_name [$pin instance]] 1}
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 100000 -unique_paths_to_endpoint] {
    set pin [get_property $path startpoint]
    catch {dict set cells [get_full_name [$pin instance]] 1}
  }
  set pins {}
  foreach cell [dict keys $cells] {
    set pin [get_pins -quiet $cell/CLK]
    if {$pin ne "" && [llength [get_property $pin clocks]] == 1} {
      lappend pins $pin
    }
  }
  return $pins
}

proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_clock_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

# The input pin of a leaf's branch: up from the leaf buffer through
# repeaters that drive only the next one
proc branch_head {leaf_net} {
  set driver [net_driver $leaf_net]
  set head [[$driver getInst] findITerm A]
  while {1} {
    set net [$head getNet]
    set loads [expr {[llength [$net getITerms]] - 1}]
    set up [net_driver $net]
    if {$loads != 1 || $up eq "" || ![is_clock_buffer [$up getInst]]} {
      return $head
    }
    set head [[$up getInst] findITerm A]
  }
}

proc port_arrivals {pins} {
  set by_clock [dict create]
  foreach pin $pins {
    dict lappend by_clock [get_full_name [get_property $pin clocks]] $pin [clock_arrival $pin]
  }
  return $by_clock
}

proc port_mean {pairs} {
  set sum 0.0
  set count 0
  foreach {pin arrival} $pairs {
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$sum / $count}]
}

# The widest deviation from its clock's mean over every clock, in ps
proc port_widest {pins} {
  set widest 0.0
  dict for {clock pairs} [port_arrivals $pins] {
    set mean [port_mean $pairs]
    foreach {pin arrival} $pairs {
      set widest [expr {max($widest, abs($arrival - $mean))}]
    }
  }
  return $widest
}

proc port_report {pins label} {
  dict for {clock pairs} [port_arrivals $pins] {
    set mean [port_mean $pairs]
    set worst 0.0
    set worst_pin ""
    foreach {pin arrival} $pairs {
      if {abs($arrival - $mean) > $worst} {
        set worst [expr {abs($arrival - $mean)}]
        set worst_pin [get_full_name $pin]
      }
    }
    puts [format "Port registers %s: %s, %d, mean %.1f ps, widest %.1f ps at %s" $label $clock \
            [expr {[llength $pairs] / 2}] $mean $worst $worst_pin]
  }
}

set block [ord::get_db_block]
set port_max_wire [ord::microns_to_dbu $::env(CTS_MAX_WIRE_LENGTH)]
# Delay buffers given to each leaf so far, over both passes
set port_delay_count [dict create]

proc leaf_extremes {leaf_pins} {
  # Arrivals after the round's estimate
  set arrivals [lmap pin $leaf_pins {clock_arrival $pin}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc inst_distance {a b} {
  lassign [$a getLocation] xa ya
  lassign [$b getLocation] xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

# One balancing pass over every clock's port registers
proc port_balance_pass {port_pins label} {
  global block port_skew_target port_delay_master port_delay_stages port_max_wire port_delay_count
  set moves 0
  set undone 0
  set delays 0
  dict for {clock pairs} [port_arrivals $port_pins] {
    set leaves [dict create]
    foreach {pin arrival} $pairs {
      dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
    }
    # Leaves settled for this pass: late ones that cannot move further,
    # early ones with all their delay stages
    set settled [dict create]
    for {set round 0} {$round < 4} {incr round} {
      # Arrivals are read before any edit of the round: the resizer's
      # insert_buffer refuses parasitics that odb edits have left stale
      set arrival [dict create]
      foreach {pin value} [dict get [port_arrivals $port_pins] $clock] {
        dict set arrival $pin $value
      }
      set mean [port_mean [dict get [port_arrivals $port_pins] $clock]]
      set late {}
      set early {}
      dict for {leaf_name leaf_pins} $leaves {
        if {[dict exists $settled $leaf_name]} {
          continue
        }
        set values [lmap pin $leaf_pins {dict get $arrival $pin}]
        set earliest [tcl::mathfunc::min {*}$values]
        set latest [tcl::mathfunc::max {*}$values]
        if {$latest > $mean + $port_skew_target} {
          lappend late [list $leaf_name $latest]
        } elseif {$earliest < $mean - $port_skew_target} {
          lappend early [list $leaf_name $earliest]
        } else {
          dict set settled $leaf_name 1
        }
      }
      set trial {}
      set stepped 0

      # Early: a delay buffer for the early registers on the net of the
      # earliest one
      foreach entry $early {
        lassign $entry leaf_name earliest
        set leaf_pins [dict get $leaves $leaf_name]
        set stage [expr {[dict exists $port_delay_count $leaf_name] ? [dict get $port_delay_count $leaf_name] : 0}]
        if {$stage >= $port_delay_stages} {
          dict set settled $leaf_name 1
          continue
        }
        set first ""
        foreach pin $leaf_pins {
          if {$first eq "" || [dict get $arrival $pin] < [dict get $arrival $first]} {
            set first $pin
          }
        }
        set net [get_nets -of $first]
        set early_pins [lmap pin $leaf_pins {
          if {[dict get $arrival $pin] >= $mean - $port_skew_target || [get_nets -of $pin] ne $net} {
            continue
          }
          set pin
        }]
        set x 0
        set y 0
        foreach pin $early_pins {
          lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] px py
          incr x $px
          incr y $py
        }
        set location [list [ord::dbu_to_microns [expr {$x / [llength $early_pins]}]] \
                        [ord::dbu_to_microns [expr {$y / [llength $early_pins]}]]]
        set name [string map {. _ [ _ ] _} "port_delay_${leaf_name}_$stage"]
        insert_buffer -buffer_cell $port_delay_master -net $net -load_pins $early_pins \
          -location $location -buffer_name $name -net_name ${name}_net
        puts [format "Port balance %s: %d early port registers on %s behind %s, %.1f ps against a mean of %.1f" \
                $label [llength $early_pins] $leaf_name $name $earliest $mean]
        dict set port_delay_count $leaf_name [expr {$stage + 1}]
        incr delays
        incr stepped
      }

      # Late: the branch head joins the net above its parent
      foreach entry $late {
        lassign $entry leaf_name latest
        set head [branch_head [$block findNet $leaf_name]]
        set from [$head getNet]
        set parent [net_driver $from]
        set to ""
        if {$parent ne "" && [is_clock_buffer [$parent getInst]]} {
          set to [[[$parent getInst] findITerm A] getNet]
          set above [net_driver $to]
          if {$above eq "" || ![is_clock_buffer [$above getInst]]
              || [inst_distance [$above getInst] [$head getInst]] > $port_max_wire} {
            set to ""
          }
        }
        if {$to eq ""} {
          dict set settled $leaf_name 1
          continue
        }
        $head disconnect
        $head connect $to
        lappend trial [list $leaf_name $head $from $to $latest]
        incr stepped
      }
      if {!$stepped} {
        break
      }
      estimate_parasitics -placement

      # Moves that did not bring the branch closer to the mean are undone
      set reverted 0
      foreach entry $trial {
        lassign $entry leaf_name head from to latest
        lassign [leaf_extremes [dict get $leaves $leaf_name]] lowest now
        if {abs($now - $mean) < abs($latest - $mean) && $lowest > $mean - $port_skew_target} {
          puts [format "Port balance %s: %s (%d port registers) from %s to %s, %.1f to %.1f ps against a mean of %.1f" \
                  $label $leaf_name [llength [dict get $leaves $leaf_name]] [$from getName] [$to getName] \
                  $latest $now $mean]
          incr moves
        } else {
          $head disconnect
          $head connect $from
          dict set settled $leaf_name 1
          incr undone
          incr reverted
        }
      }
      if {$reverted} {
        estimate_parasitics -placement
      }
    }
  }
  puts "Port balance $label: $moves branch moves kept, $undone undone, $delays delay buffers"
}

set port_pins [port_register_pins]
port_report $port_pins "before balancing"

# The root net of a gate's tree: up from a clock net through buffers
proc tree_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Nets below a root that clock anything but a buffer
proc tree_leaf_nets {root} {
  set leaves {}
  set leaf 0
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clock_buffer $inst] && [[$iterm getMTerm] getName] eq "A"} {
      set below [[$inst findITerm Y] getNet]
      if {$below ne "NULL"} {
        lappend leaves {*}[tree_leaf_nets $below]
      }
    } else {
      set leaf 1
    }
  }
  if {$leaf} {
    lappend leaves $root
  }
  return $leaves
}

# Late port registers that stay late after the branch moves join a nearby
# leaf net of their own gate's tree whose registers are clocked nearer the
# mean, within CTS_PORT_REHANG_DISTANCE of its driver (or two and a half
# times that where no leaf is so near) and with room under
# CTS_PORT_REHANG_FANOUT; a register that does not come nearer the mean, or
# whose clock slew goes over CTS_PORT_REHANG_SLEW, goes back
proc port_rehang {port_pins label} {
  global block port_skew_target
  set reach [ord::microns_to_dbu $::env(CTS_PORT_REHANG_DISTANCE)]
  # Run H hung 41 intake registers on one leaf (46 loads): 58.5 ps of
  # clock slew at TT against 40. A leaf takes registers up to
  # CTS_PORT_REHANG_FANOUT loads, and a moved register whose clock slew
  # reads over CTS_PORT_REHANG_SLEW (ps, placement estimates) goes back.
  set fanout $::env(CTS_PORT_REHANG_FANOUT)
  set slew_limit $::env(CTS_PORT_REHANG_SLEW)
  set loads [dict create]
  set kept 0
  set undone 0
  dict for {clock pairs} [port_arrivals $port_pins] {
    set mean [port_mean $pairs]
    set leaf_cache [dict create]
    set trial {}
    foreach {pin arrival} $pairs {
      if {$arrival <= $mean + $port_skew_target} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set from [$iterm getNet]
      set root [tree_root $from]
      if {![dict exists $leaf_cache [$root getName]]} {
        set entries {}
        foreach leaf [tree_leaf_nets $root] {
          set driver [net_driver $leaf]
          set latest ""
          foreach load [get_pins -of_objects [get_nets [$leaf getName]]] {
            if {[get_property $load direction] eq "input" && [string match */CLK [get_full_name $load]]} {
              set value [clock_arrival $load]
              if {$latest eq "" || $value > $latest} {
                set latest $value
              }
            }
          }
          if {$driver ne "" && $latest ne ""} {
            lappend entries [list $leaf [$driver getInst] $latest]
          }
        }
        dict set leaf_cache [$root getName] $entries
      }
      # Within the reach first; a register with no leaf there looks
      # two and a half times as far
      set best ""
      foreach limit [list $reach [expr {round(2.5 * $reach)}]] {
        foreach entry [dict get $leaf_cache [$root getName]] {
          lassign $entry leaf driver latest
          if {$leaf eq $from || [inst_distance $driver [$iterm getInst]] > $limit} {
            continue
          }
          if {![dict exists $loads [$leaf getName]]} {
            dict set loads [$leaf getName] [expr {[llength [$leaf getITerms]] - 1}]
          }
          if {[dict get $loads [$leaf getName]] >= $fanout} {
            continue
          }
          if {$best eq "" || abs($latest - $mean) < abs($best_arrival - $mean)} {
            set best $leaf
            set best_arrival $latest
          }
        }
        if {$best ne ""} {
          break
        }
      }
      if {$best ne "" && abs($best_arrival - $mean) + 10 < abs($arrival - $mean)} {
        $iterm disconnect
        $iterm connect $best
        dict incr loads [$best getName]
        if {[dict exists $loads [$from getName]]} {
          dict incr loads [$from getName] -1
        }
        lappend trial [list $pin $iterm $from $best $arrival]
      }
    }
    if {![llength $trial]} {
      continue
    }
    estimate_parasitics -placement
    set reverted 0
    foreach entry $trial {
      lassign $entry pin iterm from to before
      set now [clock_arrival $pin]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {abs($now - $mean) < abs($before - $mean) && $slew <= $slew_limit} {
        puts [format "Port rehang %s: %s from %s to %s, %.1f to %.1f ps against a mean of %.1f" \
                $label [get_full_name $pin] [$from getName] [$to getName] $before $now $mean]
        incr kept
      } else {
        $iterm disconnect
        $iterm connect $from
        dict incr loads [$to getName] -1
        if {[dict exists $loads [$from getName]]} {
          dict incr loads [$from getName]
        }
        incr undone
        incr reverted
      }
    }
    if {$reverted} {
      estimate_parasitics -placement
    }
  }
  puts "Port rehang $label: $kept registers moved, $undone undone"
}

# Clock nets of a gate's tree, with their drivers
proc tree_nets {root} {
  set nets [list $root]
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [is_clock_buffer [$iterm getInst]] && [[$iterm getMTerm] getName] eq "A"} {
      set below [[[$iterm getInst] findITerm Y] getNet]
      if {$below ne "NULL"} {
        lappend nets {*}[tree_nets $below]
      }
    }
  }
  return $nets
}

# A leaf whose port registers are still late and that has no leaf of its
# gate near enough to join has its branch moved to whichever net of the
# same tree gives the arrival nearest the mean, within one and a half
# CTS_MAX_WIRE_LENGTH of the branch head. The arrival is predicted from the
# drivers' output arrivals, with a repeater's delay for each
# CTS_MAX_WIRE_LENGTH beyond the first that the clock net repair will add,
# and read again after the move; a move that does not help goes back.
proc port_branch_rehang {port_pins label {span_um ""}} {
  global block port_skew_target port_max_wire
  set repeater_ps 25.0
  # The reach from the branch head, one and a half CTS_MAX_WIRE_LENGTH
  # unless given: a far branch can only come earlier from the nets near the
  # root, such as the ungated tree's delay chain
  if {$span_um eq ""} {
    set reach [expr {1.5 * $port_max_wire}]
  } else {
    set reach [ord::microns_to_dbu $span_um]
  }
  set kept 0
  set undone 0
  dict for {clock pairs} [port_arrivals $port_pins] {
    set mean [port_mean $pairs]
    set leaves [dict create]
    foreach {pin arrival} $pairs {
      dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
    }
    set trial {}
    dict for {leaf_name leaf_pins} $leaves {
      lassign [leaf_extremes $leaf_pins] earliest latest
      if {$latest <= $mean + $port_skew_target} {
        continue
      }
      set head [branch_head [$block findNet $leaf_name]]
      set from [$head getNet]
      set from_driver [net_driver $from]
      if {$from_driver eq ""} {
        continue
      }
      set from_arrival [clock_arrival [driver_pin $from_driver]]
      set root [tree_root $from]
      # Nets below the head are its own branch
      set own [tree_nets [[[$head getInst] findITerm Y] getNet]]
      set best ""
      foreach net [tree_nets $root] {
        if {$net eq $from || $net in $own} {
          continue
        }
        set driver [net_driver $net]
        if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} {
          continue
        }
        set span [inst_distance [$driver getInst] [$head getInst]]
        if {$span > $reach} {
          continue
        }
        set predicted [expr {$latest - $from_arrival + [clock_arrival [driver_pin $driver]]
                             + $repeater_ps * int($span / $port_max_wire)}]
        if {$best eq "" || abs($predicted - $mean) < abs($best_predicted - $mean)} {
          set best $net
          set best_predicted $predicted
        }
      }
      if {$best ne "" && abs($best_predicted - $mean) + 10 < abs($latest - $mean)} {
        $head disconnect
        $head connect $best
        lappend trial [list $leaf_name $head $from $best $latest $best_predicted]
      }
    }
    if {![llength $trial]} {
      continue
    }
    estimate_parasitics -placement
    set reverted 0
    foreach entry $trial {
      lassign $entry leaf_name head from to latest predicted
      lassign [leaf_extremes [dict get $leaves $leaf_name]] lowest now
      # The leaf's widest deviation must shrink, on either side
      if {max(abs($now - $mean), abs($lowest - $mean)) < abs($latest - $mean)} {
        puts [format "Port branch %s: %s from %s to %s, %.1f to %.1f ps (%.1f predicted) against a mean of %.1f" \
                $label $leaf_name [$from getName] [$to getName] $latest $now $predicted $mean]
        incr kept
      } else {
        $head disconnect
        $head connect $from
        incr undone
        incr reverted
      }
    }
    if {$reverted} {
      estimate_parasitics -placement
    }
  }
  puts "Port branch $label: $kept branches moved, $undone undone"
}

# The STA pin of a clock buffer's terminal (their names hold no brackets)
proc driver_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Clock buffers left with no load once all their registers have moved (run
# H kept two leaf buffers that drove nothing, clkbuf_leaf_88_clk_payload
# and clkbuf_leaf_8_clk_intake), removed with their nets, up the tree
proc remove_unloaded_clock_buffers {} {
  global block
  set removed 0
  while {1} {
    set found {}
    foreach inst [$block getInsts] {
      if {![is_clock_buffer $inst]} {
        continue
      }
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        lappend found [list $inst $net]
      }
    }
    if {![llength $found]} {
      break
    }
    foreach entry $found {
      lassign $entry inst net
      puts "Port balance: [$inst getName] drives nothing after the moves, removed"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  return $removed
}
