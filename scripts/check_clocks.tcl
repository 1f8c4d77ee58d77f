# CHECK_DB names a layout with a clock tree and CHECK_MODE and CHECK_CORNER the analysis; CHECK_SPEF names its
# parasitics and CHECK_EDIT a script of edits sourced before the checks, where given
source [file join [file dirname [info script]] .. flow settings.tcl]
set root [file normalize [file join [file dirname [info script]] ..]]

set failures 0
proc fail {message} {
  global failures
  puts "CHECK FAIL: $message"
  incr failures
}
proc give_up {message} {
  puts "CHECK FAIL: $message"
  exit 1
}
proc plain {name} {
  string map {\\ ""} $name
}

# limits
set insertion_limit 350.0
set skew_limit 80.0

# inputs
foreach name {CHECK_DB CHECK_MODE CHECK_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
if {$mode ni {func_hi_7200 func_hi func_lo}} {
  give_up "mode $mode is not a functional mode (func_hi_7200, func_hi or func_lo)"
}
if {$corner ni {SS FF}} {
  give_up "corner $corner is neither SS nor FF"
}
set sdc $root/constraints/$mode.sdc
# 5% of the clk_mc_hi period of the grade, and the 850 MHz figure in func_lo
set port_offset_limit [dict get {func_hi_7200 55.6 func_hi 59.0 func_lo 59.0} $mode]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set edit [expr {[info exists ::env(CHECK_EDIT)] ? $::env(CHECK_EDIT) : ""}]
foreach file [concat $::env(CHECK_DB) $sdc $spef $edit] {
  if {![file isfile $file]} {
    give_up "$file not found"
  }
}

# one corner per session: the latency of a generated clock mixes the corners of a session
set corner_libs [lmap lib $slow_libs { string map [list _SS_ _${corner}_] $lib }]
foreach lib $corner_libs {
  if {![file isfile $lib]} {
    give_up "Liberty $lib not found"
  }
}
set_thread_count 3
foreach lef $lefs {
  read_lef $lef
}
foreach lib $corner_libs {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
if {$edit ne ""} {
  source $edit
}
read_sdc $sdc
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-9} {
  give_up "the timer does not report in ps"
}
set block [ord::get_db_block]

# every cell with a timing view
set macros {}
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set macros [plain [$inst getName]] [$master getName]
  }
  if {[$master getType] in {CORE BLOCK CORE_TIELOW CORE_TIEHIGH} && ![llength [get_lib_cells -quiet */[$master getName]]]} {
    lappend missing [$master getName]
  }
}
foreach name [lsort -unique $missing] {
  fail "cell $name has no $corner timing view"
}
set macro_masters [lsort -unique [dict values $macros]]

# parasitics
source $platform/setRC.tcl
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef ne ""} {
  read_spef $spef
  set parasitics "read from $spef"
} elseif {$routed} {
  # the timer takes extracted parasitics only from a SPEF file
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  close [file tempfile extracted clocks.spef]
  write_spef $extracted
  read_spef $extracted
  file delete $extracted
  set parasitics "extracted from the routing"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement, because the layout has no routing"
}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# clock sinks: the registers of clk_mc and clk_fab, the SRAMs apart
proc edge_registers {clock edge} {
  set pins {}
  foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
    set generates 0
    foreach output [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set generates 1
      }
    }
    if {!$generates} {
      lappend pins $pin
    }
  }
  return $pins
}

# late arrival in ps of a clock edge at a pin, from the edge at the clock's source; empty where the edge does not arrive
proc late_arrival {pin clock edge} {
  with_output_to_variable report { report_arrival -digits 3 $pin }
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set number {(---|-?[0-9.]+)}
  set found ""
  foreach line [split [string trim $report] \n] {
    if {![regexp "^\\((\\S+) (\[\\^v\])\\) r $number:$number f $number:$number\$" [string trim $line] -> name line_mark rise_early rise_late fall_early fall_late]} {
      fail "unparsed arrival at [get_full_name $pin]: $line"
      continue
    }
    if {$name ne [get_name $clock] || $line_mark ne $mark} {
      continue
    }
    set late [lsearch -all -inline -not -exact [list $rise_late $fall_late] ---]
    if {[llength $late] != 1} {
      fail "[get_full_name $pin] sees the $edge edge of [get_name $clock] as [llength $late] transitions"
      continue
    }
    set found $late
  }
  if {$found eq ""} {
    return ""
  }
  set waveform [$clock waveform]
  set edge_time [sta::time_sta_ui [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]]
  expr {$found - $edge_time}
}

proc sink_arrivals {clock_name} {
  global macros
  set clock [get_clocks $clock_name]
  set registers {}
  set sram_pins {}
  foreach edge {rise fall} {
    foreach pin [edge_registers $clock $edge] {
      set arrival [late_arrival $pin $clock $edge]
      set name [get_full_name $pin]
      if {$arrival eq ""} {
        fail "$name of $clock_name gets no propagated clock"
        continue
      }
      if {[dict exists $macros [get_full_name [$pin instance]]]} {
        dict set sram_pins $name $arrival
      } else {
        dict set registers [get_full_name [$pin instance]] $arrival
      }
    }
  }
  # a macro with two clock pins is listed above by one of them
  foreach inst [dict keys $macros] {
    foreach pin [get_pins -quiet [list $inst/clk $inst/rclk $inst/wclk]] {
      set name [get_full_name $pin]
      if {[dict exists $sram_pins $name] || $clock_name ni [lmap clock [get_property $pin clocks] { get_name $clock }]} {
        continue
      }
      set arrival [late_arrival $pin $clock rise]
      if {$arrival eq ""} {
        fail "$name of $clock_name gets no propagated clock"
        continue
      }
      dict set sram_pins $name $arrival
    }
  }
  list $registers $sram_pins
}

proc spread {arrivals} {
  set values [dict values $arrivals]
  set least [tcl::mathfunc::min {*}$values]
  set most [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list $least $mean $most [expr {$most - $least}]
}

if {![llength [get_clocks -quiet clk_mc]]} {
  give_up "$sdc defines no clk_mc"
}
lassign [sink_arrivals clk_mc] mc_registers mc_srams
if {[dict size $mc_registers] < 2} {
  give_up "[dict size $mc_registers] registers on clk_mc, too few to judge"
}
lassign [spread $mc_registers] mc_least mc_mean mc_most mc_skew

# clock path of clk_mc: back from the mux output to the pin of the mode's source clock, then the tree down to the sinks
set source_port [dict get {func_hi_7200 clk_mc_hi func_hi clk_mc_hi func_lo clk_mc_lo} $mode]
set mux_output [get_property [get_clocks clk_mc] sources]
set upstream {}
set source_ports {}
set pending [list $mux_output]
while {[llength $pending]} {
  set pending [lassign $pending pin]
  set inst [$pin instance]
  if {[get_full_name $inst] in $upstream} {
    continue
  }
  lappend upstream [get_full_name $inst]
  foreach input [get_pins -of_objects $inst -filter "direction == input"] {
    if {$source_port ni [lmap clock [get_property $input clocks] { get_name $clock }]} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"] {
      lappend pending $driver
    }
    foreach port [get_ports -quiet -of_objects [get_nets -of_objects $input]] {
      lappend source_ports [get_full_name $port]
    }
  }
}
if {[lsort -unique $source_ports] ne [list $source_port]} {
  give_up "the clk_mc path starts at [expr {[llength $source_ports] ? [lsort -unique $source_ports] : {no pin}}], not at $source_port alone"
}

set sink_cells $mc_registers
foreach pin [dict keys $mc_srams] {
  dict set sink_cells [file dirname $pin] 1
}
set tree {}
set reached {}
set pending [get_pins -of_objects [get_nets -of_objects $mux_output] -filter "direction == input"]
while {[llength $pending]} {
  set pending [lassign $pending pin]
  set name [get_full_name [$pin instance]]
  if {[dict exists $reached $name]} {
    continue
  }
  dict set reached $name 1
  if {[dict exists $sink_cells $name]} {
    continue
  }
  # a clock gate passes the clock on, other registers and latches end the walk
  set outputs [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"]
  if {[get_property [$pin instance] is_sequential]} {
    set outputs [lmap output $outputs { if {[sta::is_clock $output]} { set output } else continue }]
  }
  if {![llength $outputs]} {
    continue
  }
  lappend tree $name
  foreach output $outputs {
    set pending [concat $pending [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"]]
  }
}
set tree_buffers 0
foreach name $tree {
  set cell [get_lib_cells -of_objects [get_cells $name]]
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    incr tree_buffers
  }
}
if {!$tree_buffers} {
  give_up "no clock tree below the mux: the mux output drives the sinks of clk_mc directly"
}

# threshold flavour of the clock path cells
set not_slvt {}
foreach name [concat $upstream $tree] {
  set ref [get_property [get_cells $name] ref_name]
  if {![string match *_SL $ref]} {
    lappend not_slvt "$name ($ref)"
  }
}
foreach entry [lrange $not_slvt 0 19] {
  fail "clock path cell $entry is not SLVT"
}
if {[llength $not_slvt] > 20} {
  fail "[expr {[llength $not_slvt] - 20}] more clock path cells are not SLVT"
}

# parasitics on every net of the clock path
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
  if {[string match " *" $line]} {
    lappend unannotated [plain [string trim $line]]
  }
}
set clock_drivers [list $source_port]
foreach name [concat $upstream $tree] {
  foreach output [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    if {[llength [get_nets -quiet -of_objects $output]]} {
      lappend clock_drivers [get_full_name $output]
    }
  }
}
set bare [lmap driver $clock_drivers { if {$driver in $unannotated} { set driver } else continue }]
if {[llength $bare]} {
  fail "[llength $bare] clock path nets have no parasitics, among them [lrange $bare 0 4]"
}

# port registers: every register that an input port reaches, or that reaches an output port, through
# combinational logic; the clocks, the resets and the test and scan ports are no functional ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[$source is_top_level_port]} {
      lappend clock_ports [get_full_name $source]
    }
  }
}
set skipped [concat $clock_ports {mc_rst_n fab_rst_n test_mode scan_en scan_clk}]
set fab_registers [lindex [sink_arrivals clk_fab] 0]
set port_registers {}
set unused {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $skipped || [string match scan_in* $name] || [string match scan_out* $name]} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    if {![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
      lappend unused $name
      continue
    }
    set ends [get_fanout -from $port -endpoints_only -flat]
  } else {
    set ends [get_fanin -to $port -startpoints_only -flat]
  }
  set found 0
  foreach pin $ends {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [get_full_name [$pin instance]]
    if {[dict exists $mc_registers $inst]} {
      dict set port_registers clk_mc $inst 1
      incr found
    } elseif {[dict exists $fab_registers $inst]} {
      dict set port_registers clk_fab $inst 1
      incr found
    }
  }
  if {!$found} {
    fail "port $name reaches no register of clk_mc or clk_fab"
  }
}
if {![dict exists $port_registers clk_mc]} {
  give_up "no port register on clk_mc"
}
proc worst_offset {registers arrivals mean} {
  set worst 0.0
  set worst_name ""
  foreach name [lsort [dict keys $registers]] {
    set offset [expr {[dict get $arrivals $name] - $mean}]
    if {$worst_name eq "" || abs($offset) > abs($worst)} {
      set worst $offset
      set worst_name $name
    }
  }
  list $worst $worst_name
}
lassign [worst_offset [dict get $port_registers clk_mc] $mc_registers $mc_mean] port_offset port_register

# report
puts [format "CLOCKS $mode $corner: limits insertion %.0f ps, skew %.0f ps, port register offset from the mean %.1f ps either way, every clock path cell SLVT" \
  $insertion_limit $skew_limit $port_offset_limit]
puts "CLOCKS $mode $corner: parasitics $parasitics; cell timing at $corner, the SRAMs' ([join $macro_masters {, }]) at typical only"
puts [format "CLOCKS $mode $corner: clk_mc from %s through %s, %d registers, %d cells from the pins to the mux output, %d in the tree" \
  $source_port [plain [get_full_name [$mux_output instance]]] [dict size $mc_registers] [llength $upstream] [llength $tree]]
puts "CLOCKS $mode $corner: late arrivals with the derates of the constraints, from the clock edge at $source_port, with the delay of the driving cell that the constraints give that pin"
puts "CLOCKS $mode $corner: [dict size [dict get $port_registers clk_mc]] port registers on clk_mc; input ports without a load, not judged: [expr {[llength $unused] ? [join $unused { }] : {none}}]"
foreach name [lsort [dict keys $mc_srams]] {
  set arrival [dict get $mc_srams $name]
  puts [format "CLOCKS $mode $corner: SRAM clock pin %s insertion %.1f ps, %+.1f ps from the register mean" $name $arrival [expr {$arrival - $mc_mean}]]
}
# the SRAM clock pins, each behind its own gate, are held to the same insertion and skew limits as the registers
if {![dict size $mc_srams]} {
  fail "no SRAM clock pin on clk_mc"
} else {
  set sinks [dict merge $mc_registers $mc_srams]
  lassign [spread $sinks] all_least all_mean all_most all_skew
  lassign [spread $mc_srams] sram_least sram_mean sram_most sram_skew
  puts [format "CLOCKS $mode $corner: SRAM clock pins %d, insertion %.1f to %.1f ps; with the registers %.1f to %.1f ps, skew %.1f ps" \
    [dict size $mc_srams] $sram_least $sram_most $all_least $all_most $all_skew]
  if {$sram_most > $insertion_limit} {
    fail [format "SRAM clock pin insertion %.1f ps is over %.0f ps" $sram_most $insertion_limit]
  }
  if {$all_skew > $skew_limit} {
    fail [format "clk_mc skew over the registers and SRAM clock pins %.1f ps is over %.0f ps" $all_skew $skew_limit]
  }
}
if {[dict size $fab_registers] > 1} {
  lassign [spread $fab_registers] fab_least fab_mean fab_most fab_skew
  set fab_ports [expr {[dict exists $port_registers clk_fab] ? [dict get $port_registers clk_fab] : {}}]
  lassign [worst_offset $fab_ports $fab_registers $fab_mean] fab_offset fab_register
  puts [format "CLOCKS $mode $corner: clk_fab, not judged: %d registers, latency %.1f to %.1f ps, skew %.1f ps, worst of %d port registers %+.1f ps (%s)" \
    [dict size $fab_registers] $fab_least $fab_most $fab_skew [dict size $fab_ports] $fab_offset $fab_register]
} else {
  fail "[dict size $fab_registers] registers on clk_fab"
}

set insertion_verdict [expr {$mc_most <= $insertion_limit ? "PASS" : "FAIL"}]
set skew_verdict [expr {$mc_skew <= $skew_limit ? "PASS" : "FAIL"}]
set port_verdict [expr {abs($port_offset) <= $port_offset_limit ? "PASS" : "FAIL"}]
set slvt_verdict [expr {[llength $not_slvt] ? "FAIL" : "PASS"}]
if {$insertion_verdict eq "FAIL"} {
  fail [format "clk_mc insertion %.1f ps is over %.0f ps" $mc_most $insertion_limit]
}
if {$skew_verdict eq "FAIL"} {
  fail [format "clk_mc skew %.1f ps is over %.0f ps" $mc_skew $skew_limit]
}
if {$port_verdict eq "FAIL"} {
  fail [format "port register %s sees the clock %+.1f ps from the mean, beyond %.1f ps" $port_register $port_offset $port_offset_limit]
}
puts [format "CLOCKS ROW %-7s %-6s %7.1f %7.1f %7.1f %6.1f %+7.1f %-4s %-4s %-4s %-4s %4d %s" \
  $mode $corner $mc_least $mc_mean $mc_most $mc_skew $port_offset \
  $insertion_verdict $skew_verdict $port_verdict $slvt_verdict [dict size [dict get $port_registers clk_mc]] $port_register]

if {$failures} {
  puts "CHECK FAIL: checks failed in $mode at $corner: $failures"
  exit 1
}
puts "CHECK PASS: clk_mc figures of $mode at $corner within their limits"
