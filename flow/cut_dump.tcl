source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]

# connectivity for the cut diagnosis (scripts/cut_diagnosis.py)
read_db $::env(CUT_DB)
set block [ord::get_db_block]
set out [open $::env(CUT_OUT) w]
# core, in um
set core [$block getCoreArea]
puts $out [format "C %.4f %.4f %.4f %.4f" [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core xMax]] \
  [ord::dbu_to_microns [$core yMin]] [ord::dbu_to_microns [$core yMax]]]

proc plain {name} {
  string map {\\ "" " " "_"} $name
}

# nets
foreach net [$block getNets] {
  puts $out "N [plain [$net getName]] [$net getSigType]"
}

# signal pins of cells and macros
# x is in um as flow/crossings.tcl counts it, at a cell's origin or a macro pin's centre
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set block_master [$master isBlock]
  set x [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
      continue
    }
    if {$block_master} {
      set x [ord::dbu_to_microns [[$iterm getBBox] xCenter]]
    }
    puts $out [format "P %s %s %s %s %s %.3f" [plain [$inst getName]] [$master getName] [[$iterm getMTerm] getName] \
      [$iterm getIoType] [plain [$net getName]] $x]
  }
}

# ports
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  puts $out [format "B %s %s %s %.3f" [plain [$bterm getName]] [$bterm getIoType] [plain [$net getName]] \
    [ord::dbu_to_microns [[$bterm getBBox] xCenter]]]
}

close $out
puts "cut dump: written $::env(CUT_OUT)"
