# Scan flop swap, stitching by location and chain trace

# DFFHQNxN becomes SDFHxN of the same Vt. D, CLK and QN keep their nets,
# SE goes to the scan enable and SI stays open until stitching.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# odb swaps masters only between cells with the same pins, so each flop is
# rebuilt under its own name instead.
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin_name [scan_twin [$master getName]]
    if {$twin_name eq ""} {
      if {[string match DFF* [$master getName]]} {
        utl::error FLW 10 "[$inst getName] is a [$master getName], which has no scan twin"
      }
      continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      utl::error FLW 11 "missing scan master $twin_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable_net
    incr swapped
  }
  utl::info FLW 13 "swapped $swapped flops to scan flops"
  return $swapped
}

# Scan ports in index order, since port handles do not sort by name.
proc ports_by_name {pattern} {
  set named {}
  foreach port [get_ports $pattern] {
    lappend named [list [get_full_name $port] $port]
  }
  set ports {}
  foreach pair [lsort -dictionary -index 0 $named] {
    lappend ports [lindex $pair 1]
  }
  return $ports
}

# Chain k takes the k-th band of flops from the top and runs east along its
# upper half and back west along its lower half, so both ends are at the
# west edge.
proc stitch_scan_chains {in_pattern out_pattern} {
  set block [ord::get_db_block]
  set ins [ports_by_name $in_pattern]
  set outs [ports_by_name $out_pattern]
  set chains [llength $ins]
  if {$chains == 0 || $chains != [llength $outs]} {
    utl::error FLW 20 "scan ports $in_pattern and $out_pattern do not pair up"
  }

  set located {}
  foreach inst [scan_flops] {
    lassign [$inst getLocation] x y
    lappend located [list $inst $x $y]
  }
  set located [lsort -integer -decreasing -index 2 $located]
  set total [llength $located]

  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set band [lrange $located $first $last]
    set middle [expr {[llength $band] / 2}]
    set east [lsort -integer -increasing -index 1 [lrange $band 0 [expr {$middle - 1}]]]
    set west [lsort -integer -decreasing -index 1 [lrange $band $middle end]]
    set order [concat $east $west]

    set in_net [[$block findBTerm [get_full_name [lindex $ins $chain]]] getNet]
    set previous $in_net
    foreach entry $order {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }
    reconnect_output [get_full_name [lindex $outs $chain]] $previous
    lappend lengths [llength $order]
  }
  remove_dangling_ties
  utl::info FLW 21 "stitched $total flops into $chains chains of [join $lengths {, }]"
  return $lengths
}

# The net on an output pin, created when the pin is open.
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# Drives an output port from the net instead of the tie-off that the RTL
# left on it. The port keeps its own net and output buffer, because
# moving a port to another net upsets the timer (repair_design crashed on
# the stale port term).
proc reconnect_output {port net} {
  global buffer_stem primary_tag
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $net
    return
  }
  if {$driver ne ""} {
    $driver disconnect
  }
  set master [[ord::get_db] findMaster ${buffer_stem}$primary_tag]
  set buffer [odb::dbInst_create $block $master [string map {[ _ ] {}} $port]_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $buffer setLocation {*}[[$iterm getInst] getLocation]
      $buffer setPlacementStatus PLACED
    }
  }
}

# Tie cells and buffers left driving nothing after the scan outputs moved.
proc remove_dangling_ties {} {
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
      set name [[$inst getMaster] getName]
      if {![string match TIE* $name] && ![string match BUF* $name]} {
        continue
      }
      set loads 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
      }
      if {$loads == 0} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$iterm isOutputSignal]} {
            $iterm disconnect
            odb::dbNet_destroy $net
          }
        }
        odb::dbInst_destroy $inst
        set removed 1
      }
    }
  }
}

# Scan inputs, block scan inputs and output ports reached from a net
# through buffers and inverters only: {SI iterms} {block iterms} {port
# names}. The ports include functional outputs that the net also feeds.
proc scan_loads {net} {
  set sis {}
  set blocks {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend sis $iterm
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend blocks $iterm
      } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $sis $blocks $ports]
}

# Follows every chain from its scan_in port to its scan_out port. A chain
# that enters a hard block at its scan_in[j] pin goes on from the block's
# scan_out[j] pin, whose chain the block's own flow has traced. Fails unless
# every scan flop lies on exactly one chain and every block chain is
# entered once.
proc check_scan_chains {in_pattern out_pattern} {
  set block [ord::get_db_block]
  set ins [ports_by_name $in_pattern]
  set outs [ports_by_name $out_pattern]
  set seen {}
  set block_chains {}
  set lengths {}
  foreach in $ins out $outs {
    set in_name [get_full_name $in]
    set out_name [get_full_name $out]
    set net [[$block findBTerm $in_name] getNet]
    set length 0
    while {1} {
      lassign [scan_loads $net] sis entries ports
      if {[llength $sis] + [llength $entries] > 1} {
        utl::error FLW 22 "chain from $in_name forks after $length stages"
      }
      if {[llength $entries]} {
        set entry [lindex $entries 0]
        set key "[[$entry getInst] getName] [[$entry getMTerm] getName]"
        if {[dict exists $block_chains $key]} {
          utl::error FLW 27 "block chain $key entered twice"
        }
        dict set block_chains $key 1
        regsub {^scan_in} [[$entry getMTerm] getName] scan_out out_pin
        set net [[[$entry getInst] findITerm $out_pin] getNet]
        incr length
        continue
      }
      if {[llength $sis] == 0} {
        if {$out_name ni $ports} {
          utl::error FLW 23 "chain from $in_name breaks after $length stages"
        }
        break
      }
      set inst [[lindex $sis 0] getInst]
      if {[dict exists $seen [$inst getName]]} {
        utl::error FLW 24 "[$inst getName] lies on two chains or a loop"
      }
      dict set seen [$inst getName] 1
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    lappend lengths $length
  }
  set flops [llength [scan_flops]]
  if {[dict size $seen] != $flops} {
    utl::error FLW 25 "chains hold [dict size $seen] of $flops scan flops"
  }
  set block_inputs 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[string match scan_in* [[$iterm getMTerm] getName]]} {
          incr block_inputs
        }
      }
    }
  }
  if {[dict size $block_chains] != $block_inputs} {
    utl::error FLW 28 "[dict size $block_chains] of $block_inputs block chains entered"
  }
  utl::info FLW 26 "scan chains traced: [join $lengths {, }] stages, $flops flops and $block_inputs block chains"
  return $lengths
}
