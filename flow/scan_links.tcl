# scan links back on their flops
# each scan input whose net comes from a flop's output through buffers and an even number of inverters is
# joined to that output again, and buffers left with no load are removed. Repair rebuilds a register output's
# net into a tree of buffers and inverters and puts the next flop's scan input on any leaf of it, often tens
# of um from both flops, so that the link crosses the core for nothing (cut diagnosis of release 1.0).
proc single_input_gate {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master] || [string match HB* $master]} {
    return buffer
  }
  if {[string match INV* $master]} {
    return inverter
  }
  return ""
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc remove_unloaded {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL" || [single_input_gate [$driver getInst]] eq ""} {
      break
    }
    set inst [$driver getInst]
    set input [signal_input $inst]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
  return $removed
}

proc rehome_scan_inputs {block} {
  set moved 0
  set removed 0
  set odd 0
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  foreach inst $flops {
    set si [$inst findITerm SI]
    set net [$si getNet]
    if {$net eq "NULL"} {
      continue
    }
    set source $net
    set inversions 0
    set depth 0
    while {[incr depth] < 64} {
      set driver [$source getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set kind [single_input_gate [$driver getInst]]
      if {$kind eq ""} {
        break
      }
      if {$kind eq "inverter"} {
        incr inversions
      }
      set input [signal_input [$driver getInst]]
      if {$input eq "NULL"} {
        break
      }
      set source [$input getNet]
    }
    if {$source eq $net} {
      continue
    }
    set driver [$source getFirstOutput]
    if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {$inversions % 2} {
      incr odd
      continue
    }
    $si disconnect
    $si connect $source
    incr moved
    incr removed [remove_unloaded $net]
  }
  puts "scan links: $moved scan inputs joined to their flop's output again, $removed unloaded buffers removed, $odd left behind an odd number of inverters"
}
