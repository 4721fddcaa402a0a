# Scan stitching by location

set dbu [[[ord::get_db_block] getTech] getDbUnitsPerMicron]

# Centre of an instance in microns
proc instance_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Driver of a net, as an instance terminal or a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# Clock port behind a flop, through buffers, inverters and clock gates
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[catch {$driver getInst} gate]} {
      return [$driver getName]
    }
    set input ""
    foreach candidate [$gate getITerms] {
      if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {CLK A}} {
        set input $candidate
      }
    }
    if {$input eq ""} {
      return ""
    }
    set iterm $input
  }
  return ""
}

# Order flops along horizontal bands, west to east and back
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [instance_centre $inst] x y
    set row [expr {int(floor($y / $band))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set sorted [lsort -real -index 1 $keyed]
  set sorted [lsort -integer -index 0 $sorted]
  lmap entry $sorted { lindex $entry 2 }
}

# Signal loads of a net, scan inputs aside
proc data_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A flop whose output feeds one other flop only, directly or through one
# inverter or buffer, as the first stage of a synchronizer does
proc feeds_one_flop {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set loads [data_loads $net]
  if {[llength $loads] != 1} {
    return 0
  }
  set load [lindex $loads 0]
  set cell [[[$load getInst] getMaster] getName]
  if {[string match SDFH* $cell]} {
    return 1
  }
  if {![regexp {^(INV|BUF)} $cell]} {
    return 0
  }
  set out [[[$load getInst] findITerm Y] getNet]
  if {$out eq "NULL" || [llength [$out getBTerms]] > 0} {
    return 0
  }
  set next [data_loads $out]
  expr {[llength $next] == 1 && [string match SDFH* [[[[lindex $next 0] getInst] getMaster] getName]]}
}

# Net of a port, made if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Remove the tie cells and buffers left driving nothing
proc remove_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [data_loads $net]] == 0} {
    set driver [net_driver $net]
    set next NULL
    if {$driver ne "NULL" && ![catch {$driver getInst}]} {
      set gate [$driver getInst]
      if {![regexp {^(TIE|BUF|INV)} [[$gate getMaster] getName]]} {
        return
      }
      set input [$gate findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $gate
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Join one chain from a scan input port through the flops to a scan output port
proc stitch_chain {scan_in scan_out insts} {
  set block [ord::get_db_block]
  set net [port_net $scan_in]
  foreach inst $insts {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $net
    }
  }
  set bterm [$block findBTerm $scan_out]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL"} {
    remove_dangling $old
  }
  $bterm connect $net
}

# Cut flops in scan order into chains of even length, none ending on a flop
# that only feeds another flop
proc split_chains {ordered count} {
  set total [llength $ordered]
  set chains {}
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    set chain [lrange $ordered $first $last]
    set end [expr {[llength $chain] - 1}]
    while {$end > 0 && [feeds_one_flop [lindex $chain $end]]} {
      incr end -1
    }
    if {$end < [llength $chain] - 1} {
      set keeper [lindex $chain $end]
      set chain [concat [lreplace $chain $end $end] [list $keeper]]
    }
    lappend chains $chain
  }
  return $chains
}

# Report the chains
proc report_chains {names chains} {
  foreach name $names chain $chains {
    set first [lindex $chain 0]
    set last [lindex $chain end]
    puts [format "chain %-12s %5d flops, %s to %s" $name [llength $chain] [$first getName] [$last getName]]
  }
}
