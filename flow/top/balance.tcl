# dot_engine register tree levelled at SS and FF on its routed wires

set balance_corners {ss ff}
# A leaf is left as it is while its registers lie within this of the
# level's mean at both corners.
set balance_leaf_tolerance_ps 6.0
# Delay cells for a branch's chain and a leaf's trim, and sizes for a leaf
# buffer without a trim of its own. A leaf size must keep its clock pins'
# slew within the ECO's 55 ps at SS.
set balance_delay_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}
set balance_leaf_cells {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx24_ASAP7_75t_L}
set balance_leaf_slew_ps 55.0
# The latest register at SS sets the insertion delay (595 ps at most), so
# the branches may not raise the level's mean at SS, and a leaf may end at
# most balance_leaf_late_ps after it. With a rise of 12 ps allowed, a
# trial touch-up on the ECO database of aaea261 left registers at up to
# 597.1 ps at SS flat.
set balance_level_rise_ps 0.0
set balance_leaf_late_ps 25.0
# registers timed for a branch, and for a leaf
set balance_branch_sample 200
set balance_leaf_sample 4

# The clock cells above a register, from its leaf up to the clk port
proc clock_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    lappend chain $inst
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [input_iterm $inst]
    }
    if {$input eq "" || $input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $chain
}

# Mean clock arrival in ps at each balance corner over the given STA pins
proc sample_means {pins} {
  sta::worst_slack_cmd max
  set sums [dict create]
  foreach corner $::balance_corners {
    dict set sums $corner 0.0
  }
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set found [::clock_arrival::at_vertex $vertex [::clock_arrival::active_edge $vertex]]
    foreach corner $::balance_corners {
      dict set sums $corner [expr {[dict get $sums $corner] + 1e12 * [dict get $found clk $corner]}]
    }
  }
  return [dict map {corner sum} $sums {expr {$sum / [llength $pins]}}]
}

proc sample_of {pins count} {
  set step [expr {max(1, [llength $pins] / $count)}]
  set sample {}
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    lappend sample [lindex $pins $index]
  }
  return $sample
}

# larger offset over the corners, in ps
proc worst_offset {means target} {
  set worst 0.0
  foreach corner $::balance_corners {
    set worst [expr {max($worst, abs([dict get $means $corner] - [dict get $target $corner]))}]
  }
  return $worst
}

# A leaf's offset, where its registers may end no later than
# balance_leaf_late_ps after the level's mean at SS
proc leaf_cost {means target} {
  set late [expr {[dict get $means ss] - [dict get $target ss]}]
  if {$late > $::balance_leaf_late_ps} {
    return [expr {1000.0 + $late}]
  }
  return [worst_offset $means $target]
}

proc format_means {means} {
  return [join [lmap corner $::balance_corners {format "%.1f" [dict get $means $corner]}] /]
}

# Top registers by branch, and the cells that set a leaf's delay: the trim
# nearest above the leaf, which drives the leaf or its gate alone, or else
# the leaf buffer itself. Each such cell counts every register below it, and
# they come in order from the root, so that a trim ahead of a gate is set
# before the trims of the gate's far leaf behind it.
proc tree_elements {} {
  set branches [dict create]
  set chains [dict create]
  set depths [dict create]
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq "dot_tile" || [string match fakeram* $master]} {
      continue
    }
    set insts [clock_chain [sta::sta_to_db_pin $pin]]
    set chain [lmap inst $insts {$inst getName}]
    set band ""
    foreach name $chain {
      if {[regexp {^clock_(south|west|north)_root$} $name -> band]} {
        break
      }
    }
    if {$band eq ""} {
      utl::error FLW 150 "[get_full_name $pin] hangs on no register branch"
    }
    dict lappend branches $band $pin
    dict set chains $pin $chain
    set index 0
    foreach inst [lrange $insts 1 end] {
      incr index
      if {[string match clock_trim_* [$inst getName]]} {
        break
      }
      if {![string match ICG* [[$inst getMaster] getName]]} {
        set index 0
        break
      }
    }
    dict set depths [lindex $chain $index] [expr {[llength $chain] - $index}]
  }
  set elements [dict create]
  foreach {name depth} [lsort -integer -stride 2 -index 1 $depths] {
    dict set elements $name {}
  }
  dict for {pin chain} $chains {
    foreach name $chain {
      if {[dict exists $elements $name]} {
        dict lappend elements $name $pin
      }
    }
  }
  return [list $branches $elements]
}

# level mean from the branch means, weighted by their registers
proc level_mean {means counts} {
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set mean [dict create]
  foreach corner $::balance_corners {
    set sum 0.0
    dict for {branch count} $counts {
      set sum [expr {$sum + $count * [dict get $means $branch $corner]}]
    }
    dict set mean $corner [expr {$sum / $total}]
  }
  return $mean
}

# largest offset of a branch from the level's mean over the corners, in ps
proc branch_spread {means counts} {
  set level [level_mean $means $counts]
  return [tcl::mathfunc::max {*}[lmap {branch mean} $means {worst_offset $mean $level}]]
}

proc clock_pins_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# The tree stage and the ECO level the branches at SS, before the ECO routes
# every net again, and cell delay shrinks more from SS to FF than wire delay
# does. In the build of aaea261 that left the south branch +10.6 ps from the
# level's mean at SS and -15.2 ps at FF, and the north branch +4.8 and
# +30.3 ps. So after the last full route each branch's delay chain, and then
# each leaf's own delay, takes the size whose larger offset over SS and FF
# is least.
proc level_register_tree {} {
  global balance_delay_cells balance_leaf_cells balance_leaf_tolerance_ps balance_leaf_slew_ps \
    balance_branch_sample balance_leaf_sample balance_level_rise_ps
  set db [ord::get_db]
  set block [ord::get_db_block]
  lassign [tree_elements] branches elements
  set counts [dict map {branch pins} $branches {llength $pins}]
  set samples [dict map {branch pins} $branches {sample_of $pins $balance_branch_sample}]
  set means [dict map {branch pins} $samples {sample_means $pins}]
  set target [level_mean $means $counts]
  set start $target
  utl::info FLW 151 [format "branch means before at %s: %s, level %s ps" [join $::balance_corners /] \
    [join [lmap {branch mean} $means {format "%s %s" $branch [format_means $mean]}] {, }] \
    [format_means $target]]

  # Branches: each delay cell of a chain, the last first, takes the size
  # that brings the branch farthest from the level's mean, which moves with
  # every branch, nearest it.
  foreach round {1 2} {
    dict for {branch pins} $samples {
      set chain [lsort -decreasing -dictionary [lmap inst [$block getInsts] {
        expr {[regexp "^clock_${branch}_delay_\\d+\$" [$inst getName]] ? [$inst getName] : [continue]}
      }]]
      foreach name $chain {
        set inst [$block findInst $name]
        set best [list [branch_spread $means $counts] [[$inst getMaster] getName]]
        foreach cell $balance_delay_cells {
          $inst swapMaster [$db findMaster $cell]
          set trial [dict replace $means $branch [sample_means $pins]]
          if {[dict get [level_mean $trial $counts] ss] > [dict get $start ss] + $balance_level_rise_ps} {
            continue
          }
          set spread [branch_spread $trial $counts]
          if {$spread < [lindex $best 0]} {
            set best [list $spread $cell]
          }
        }
        $inst swapMaster [$db findMaster [lindex $best 1]]
        dict set means $branch [sample_means $pins]
      }
    }
  }
  set target [level_mean $means $counts]
  utl::info FLW 152 [format "branch means after at %s: %s, level %s ps" [join $::balance_corners /] \
    [join [lmap {branch mean} $means {format "%s %s" $branch [format_means $mean]}] {, }] \
    [format_means $target]]

  # Leaves: the cell that sets a leaf's delay takes the size that brings
  # its registers nearest the level's mean, where they lie outside the
  # tolerance at either corner.
  set resized 0
  set checked 0
  dict for {name pins} $elements {
    set inst [$block findInst $name]
    set sample [sample_of $pins $balance_leaf_sample]
    set means [sample_means $sample]
    if {[worst_offset $means $target] <= $balance_leaf_tolerance_ps} {
      continue
    }
    set before [leaf_cost $means $target]
    incr checked
    if {$checked % 50 == 0} {
      utl::info FLW 155 "$checked leaves checked, $resized resized"
    }
    set original [[$inst getMaster] getName]
    set is_leaf [expr {![string match clock_trim_* $name]}]
    set cells [expr {$is_leaf ? $balance_leaf_cells : $balance_delay_cells}]
    set best [list $before $original $means]
    foreach cell $cells {
      $inst swapMaster [$db findMaster $cell]
      set trial [sample_means $sample]
      set offset [leaf_cost $trial $target]
      if {$is_leaf && [clock_pins_slew $pins] > $balance_leaf_slew_ps} {
        continue
      }
      if {$offset < [lindex $best 0] - 0.5} {
        set best [list $offset $cell $trial]
      }
    }
    $inst swapMaster [$db findMaster [lindex $best 1]]
    if {[lindex $best 1] ne $original} {
      incr resized
      utl::info FLW 153 [format "%s (%d registers) at %s ps: %s to %s, now %s ps" $name [llength $pins] \
        [format_means $means] $original [lindex $best 1] [format_means [lindex $best 2]]]
    }
  }
  utl::info FLW 154 "$checked of [dict size $elements] leaves outside $balance_leaf_tolerance_ps ps of the level's mean, $resized resized"
}
