# full adders in the input cones of ports
# the timing model writer drops a full adder's CON to SN arc, which joins two outputs, and with it the worst
# path of a port that runs through one; each adder in the cones is rebuilt from gates of one output, and the
# new instances are returned for the caller to legalise and route
proc split_port_adders {ports} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDefUnits]

  # adders and input pins that the ports reach, up to the first registers
  set adders {}
  set adder_insts {}
  set cone_pins {}
  foreach port $ports {
    foreach pin [get_fanout -from [get_ports $port] -flat] {
      dict set cone_pins [get_full_name $pin] 1
    }
    foreach cell [get_cells -quiet -filter "ref_name =~ FA*" [get_fanout -from [get_ports $port] -flat -only_cells]] {
      dict lappend adders [get_full_name $cell] $port
      dict set adder_insts [get_full_name $cell] [sta::sta_to_db_inst $cell]
    }
  }
  puts "port adders: [dict size $adders] in the cones of [join $ports {, }]"

  set parts {
    majority MAJx2_ASAP7_75t_R
    carry INVx2_ASAP7_75t_R
    half_sum XOR2x2_ASAP7_75t_R
    sum XNOR2x2_ASAP7_75t_R
  }
  set new_insts {}
  dict for {name reached_from} $adders {
    set adder [dict get $adder_insts $name]
    set base [$adder getName]
    set master [$adder getMaster]
    if {[$master getName] ne "FAx1_ASAP7_75t_R"} {
      error "split_port_adders: $name is a [$master getName], whose function is not rebuilt here"
    }
    set nets {}
    set special {}
    foreach iterm [$adder getITerms] {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      dict set special [[$iterm getMTerm] getName] [$iterm isSpecial]
    }
    foreach pin {A B CI CON SN VDD VSS} {
      if {[dict get $nets $pin] eq "NULL"} {
        error "split_port_adders: $name ([$master getName]) has no net on $pin"
      }
    }

    # inputs that a port reaches go last, into the gate that drives SN
    set early {}
    set late {}
    foreach pin {A B CI} {
      if {[dict exists $cone_pins $name/$pin]} {
        lappend late $pin
      } else {
        lappend early $pin
      }
    }
    lassign [concat $early $late] first second third

    # new cells side by side, centred on the adder
    lassign [$adder getLocation] adder_x y
    set orient [$adder getOrient]
    set width 0
    foreach {part cell} $parts {
      incr width [[$db findMaster $cell] getWidth]
    }
    set x [expr {$adder_x + ([$master getWidth] - $width) / 2}]
    set cells {}
    foreach {part cell} $parts {
      if {[$block findInst ${base}_$part] ne "NULL"} {
        error "split_port_adders: instance ${base}_$part exists"
      }
      set inst [odb::dbInst_create $block [$db findMaster $cell] ${base}_$part]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
      dict set cells $part $inst
      lappend new_insts $inst
    }
    foreach part {majority half_sum} {
      if {[$block findNet ${base}_${part}_net] ne "NULL"} {
        error "split_port_adders: net ${base}_${part}_net exists"
      }
      dict set nets $part [odb::dbNet_create $block ${base}_${part}_net]
    }

    # the adder goes, and its nets move to the new cells
    odb::dbInst_destroy $adder
    set connections [list \
      majority A $first majority B $second majority C $third majority Y majority \
      carry A majority carry Y CON \
      half_sum A $first half_sum B $second half_sum Y half_sum \
      sum A half_sum sum B $third sum Y SN]
    foreach {part pin net} $connections {
      [[dict get $cells $part] findITerm $pin] connect [dict get $nets $net]
    }
    foreach part [dict keys $cells] {
      foreach pin {VDD VSS} {
        set iterm [[dict get $cells $part] findITerm $pin]
        $iterm connect [dict get $nets $pin]
        if {[dict get $special $pin]} {
          $iterm setSpecial
        }
      }
    }

    puts [format "port adder %s (%s, from %s) at %.3f %.3f um: %s" $name [$master getName] [join [lsort -unique $reached_from] {, }] \
      [expr {double($adder_x) / $dbu}] [expr {double($y) / $dbu}] \
      [join [lmap {part cell} $parts { format "%s_%s %s" $base $part $cell }] {, }]]
  }
  return $new_insts
}
