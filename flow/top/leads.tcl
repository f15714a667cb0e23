# dot_engine tile crossings set on routed wires

# Routing stretched the wire-made leads of the tile branch from 7.5 ps to
# up to 25 ps in release 1.3. On extracted wires each crossing of the tree
# is therefore set again by resizing the node on one side of it: the
# southern node if the lead is long, the northern one if it is short.
# Resizing keeps every net as routed. A node's size moves all tiles below
# it alike, so the crossings are set from the leaves up, and each size is
# chosen for the worse of its leads at SS and FF.
set tile_lead_cells {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L
  BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
proc tile_leads {north_tile south_tile} {
  set leads {}
  foreach corner {ss ff} {
    set arrivals [tile_pin_arrivals 0 $corner]
    lappend leads [expr {[dict get $arrivals $north_tile] - [dict get $arrivals $south_tile]}]
  }
  return $leads
}

proc leads_inside {leads {margin 0.0}} {
  global top_tile_lead_window
  lassign $top_tile_lead_window low high
  foreach lead $leads {
    if {$lead < $low + $margin || $lead > $high - $margin} {
      return 0
    }
  }
  return 1
}

# Where no size of the early node sets a crossing at both corners, the node
# and its child nodes are sized together, the children alike so that the
# crossing between them keeps its lead. With a margin, only the crossings
# that lie within it of the window's edges are set again.
proc child_nodes {inst} {
  set children {}
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match clock_tile_* [[$iterm getInst] getName]]} {
      lappend children [$iterm getInst]
    }
  }
  return $children
}

proc lead_error {leads step} {
  return [tcl::mathfunc::max {*}[lmap lead $leads {expr {abs($lead - $step)}}]]
}

set tile_lead_overshoot_ps 5.0

proc correct_tile_leads {step {margin ""}} {
  global tile_lead_cells top_tile_lead_window tile_lead_overshoot_ps
  set db [ord::get_db]
  set block [ord::get_db_block]
  set crossings {
    {clock_tile_leaf_7 clock_tile_leaf_6 u_tile_7 u_tile_6}
    {clock_tile_leaf_5 clock_tile_leaf_4 u_tile_5 u_tile_4}
    {clock_tile_leaf_3 clock_tile_leaf_2 u_tile_3 u_tile_2}
    {clock_tile_leaf_1 clock_tile_leaf_0 u_tile_1 u_tile_0}
    {clock_tile_1_0 clock_tile_1_1 u_tile_6 u_tile_5}
    {clock_tile_1_2 clock_tile_1_3 u_tile_2 u_tile_1}
    {clock_tile_2_0 clock_tile_2_1 u_tile_4 u_tile_3}
  }
  foreach crossing $crossings {
    lassign $crossing south_node north_node south_tile north_tile
    set leads [tile_leads $north_tile $south_tile]
    if {$margin ne "" && [leads_inside $leads $margin]} {
      continue
    }
    set inst [$block findInst [expr {[lindex $leads 0] > $step ? $south_node : $north_node}]]
    if {$inst eq "NULL"} {
      utl::error FLW 105 "no tile tree node for $crossing"
    }
    set original [[$inst getMaster] getName]
    set best [list inf $original $leads]
    foreach cell $tile_lead_cells {
      $inst swapMaster [$db findMaster $cell]
      set trial [tile_leads $north_tile $south_tile]
      set error [lead_error $trial $step]
      if {$error < [lindex $best 0]} {
        set best [list $error $cell $trial]
      }
    }
    $inst swapMaster [$db findMaster [lindex $best 1]]
    utl::info FLW 106 [format "%s to %s lead %.1f and %.1f ps at SS and FF: %s from %s to %s, now %.1f and %.1f ps" \
      $north_tile $south_tile {*}$leads [$inst getName] $original [lindex $best 1] {*}[lindex $best 2]]
    if {[leads_inside [lindex $best 2]]} {
      continue
    }

    # the node with its children
    set children [child_nodes $inst]
    set inner {}
    foreach other $crossings {
      if {[lsearch -exact [lmap child $children {$child getName}] [lindex $other 0]] >= 0} {
        lappend inner $other
      }
    }
    set child_original [lmap child $children {[$child getMaster] getName}]
    set paired [list [lindex $best 0] [lindex $best 1] $child_original [lindex $best 2]]
    foreach cell $tile_lead_cells {
      $inst swapMaster [$db findMaster $cell]
      foreach child_cell $tile_lead_cells {
        foreach child $children {
          $child swapMaster [$db findMaster $child_cell]
        }
        set inside 1
        foreach other $inner {
          if {![leads_inside [tile_leads [lindex $other 3] [lindex $other 2]]]} {
            set inside 0
          }
        }
        set trial [tile_leads $north_tile $south_tile]
        set error [lead_error $trial $step]
        if {$inside && $error < [lindex $paired 0]} {
          set paired [list $error $cell [lrepeat [llength $children] $child_cell] $trial]
        }
      }
    }
    lassign $paired - cell child_cells trial
    $inst swapMaster [$db findMaster $cell]
    foreach child $children child_cell $child_cells {
      $child swapMaster [$db findMaster $child_cell]
    }
    utl::info FLW 147 [format "%s to %s: %s to %s and its children %s to %s, now %.1f and %.1f ps" \
      $north_tile $south_tile [$inst getName] $cell [join [lmap child $children {$child getName}] ,] \
      [join [lsort -unique $child_cells] ,] {*}$trial]
    if {[leads_inside $trial]} {
      continue
    }

    # A lead that no size brings inside the window stops the stage, unless
    # it misses by no more than tile_lead_overshoot_ps, which routing can
    # leave where a leg runs off the clock layers. The clock report then
    # lists it against the window.
    if {![leads_inside $trial -$tile_lead_overshoot_ps]} {
      utl::error FLW 132 [format "%s to %s: no size of %s and its children keeps the leads inside %s ps" \
        $north_tile $south_tile [$inst getName] $top_tile_lead_window]
    }
    utl::warn FLW 148 [format "%s to %s: leads %.1f and %.1f ps left outside %s ps" \
      $north_tile $south_tile {*}$trial $top_tile_lead_window]
  }
  foreach corner {ss ff} {
    set arrivals [tile_pin_arrivals 0 $corner]
    set line {}
    foreach name [lsort -dictionary [dict keys $arrivals]] {
      lappend line [format "%s %.1f" $name [dict get $arrivals $name]]
    }
    utl::info FLW 107 "tile pins at [string toupper $corner]: [join $line {, }] ps"
  }
}
