# dot_engine stage checks: constrained endpoints and the scan chains

# Every endpoint is timed except the macro inputs tied off by the design
# (tile 0's drain_in and the spare write bits of the high drain macro).
proc check_top_constrained {} {
  utl::teeStringBegin
  check_setup -verbose
  set log [utl::teeStringEnd]
  if {[string trim $log] ne ""} {
    utl::error FLW 81 "check_setup is not clean"
  }
  set open {}
  set tied 0
  foreach endpoint [concat [all_outputs] [all_registers -data_pins] [get_pins -quiet */ENA]] {
    if {[get_property $endpoint slack_max] ne "INF" && [get_property $endpoint slack_min] ne "INF"} {
      continue
    }
    set name [get_full_name $endpoint]
    set iterm [[ord::get_db_block] findITerm $name]
    set driver [expr {$iterm eq "NULL" ? "" : [driver_of [$iterm getNet]]}]
    if {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      incr tied
    } else {
      lappend open $name
    }
  }
  if {[llength $open]} {
    utl::error FLW 82 "[llength $open] endpoints unconstrained, first [lindex $open 0]"
  }
  utl::info FLW 83 "every endpoint constrained but $tied tied-off macro inputs"
}


# Follows every chain from its scan_in port to its scan_out port. A chain
# that enters a tile at its scan_in[j] pin goes on from the same tile's
# scan_out[j] pin, whose chain the tile's own flow has traced. Fails unless
# every top scan flop lies on exactly one chain and every tile chain is
# entered once.
proc check_top_chains {} {
  set block [ord::get_db_block]
  set ins [ports_by_name {scan_in[*]}]
  set outs [ports_by_name {scan_out[*]}]
  set seen {}
  set tile_chains {}
  set lengths {}
  foreach in $ins out $outs {
    set in_name [get_full_name $in]
    set out_name [get_full_name $out]
    set net [[$block findBTerm $in_name] getNet]
    set length 0
    while {1} {
      lassign [scan_loads $net] sis ports
      set entries {}
      # tile scan inputs reached through buffers and inverters
      foreach tile_pin [tile_scan_inputs $net] {
        lappend entries $tile_pin
      }
      if {[llength $sis] + [llength $entries] > 1} {
        utl::error FLW 110 "chain from $in_name forks after $length flops"
      }
      if {[llength $entries]} {
        set entry [lindex $entries 0]
        set key "[[$entry getInst] getName] [[$entry getMTerm] getName]"
        if {[dict exists $tile_chains $key]} {
          utl::error FLW 111 "tile chain $key entered twice"
        }
        dict set tile_chains $key 1
        regsub {^scan_in} [[$entry getMTerm] getName] scan_out out_pin
        set net [[[$entry getInst] findITerm $out_pin] getNet]
        incr length
        continue
      }
      if {[llength $sis] == 0} {
        if {$out_name ni $ports} {
          utl::error FLW 112 "chain from $in_name breaks after $length stages"
        }
        break
      }
      set inst [[lindex $sis 0] getInst]
      if {[dict exists $seen [$inst getName]]} {
        utl::error FLW 113 "[$inst getName] lies on two chains or a loop"
      }
      dict set seen [$inst getName] 1
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    lappend lengths $length
  }
  set flops [llength [scan_flops]]
  if {[dict size $seen] != $flops} {
    utl::error FLW 114 "chains hold [dict size $seen] of $flops top scan flops"
  }
  set tiles 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dot_tile"} {
      foreach iterm [$inst getITerms] {
        if {[string match scan_in* [[$iterm getMTerm] getName]]} {
          incr tiles
        }
      }
    }
  }
  if {[dict size $tile_chains] != $tiles} {
    utl::error FLW 115 "[dict size $tile_chains] of $tiles tile chains entered"
  }
  utl::info FLW 116 "scan chains traced: $flops top flops and $tiles tile chains on [llength $lengths] chains"
}

# tile scan_in pins reached from a net through buffers and inverters
proc tile_scan_inputs {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master getName] eq "dot_tile" && [string match scan_in* [[$iterm getMTerm] getName]]} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}
