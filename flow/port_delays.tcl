# port hold delays
# a register is gated when a clock gate drives its clock pin, directly or through the tree's buffers
proc gated_register {cell} {
  set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
  while {[llength $pin]} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {![llength $driver]} {
      return 0
    }
    set ref [get_property [get_cells -of_objects $driver] ref_name]
    if {[string match ICG* $ref]} {
      return 1
    }
    if {![string match BUF* $ref] && ![string match INV* $ref]} {
      return 0
    }
    set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  }
  return 0
}

# each data input of the host and tier ports gets one delay cell after its port buffer, in front of the D pins of
# gated registers that it drives
proc insert_port_delays {delay_cell} {
  set inserted {}
  set ends 0
  foreach port [get_ports -filter "direction == input" {host_* fast_* slow_*}] {
    set net [get_nets -of_objects $port]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 1 && [string match BUF* [get_property [get_cells -of_objects $loads] ref_name]]} {
      set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $loads] -filter "direction == output"]]
      set loads [get_pins -of_objects $net -filter "direction == input"]
    }
    set gated {}
    foreach pin $loads {
      set cell [get_cells -of_objects $pin]
      if {[get_property $pin lib_pin_name] eq "D" && [get_property $cell is_sequential] && [gated_register $cell]} {
        lappend gated $pin
      }
    }
    if {![llength $gated]} {
      continue
    }
    set index [llength $inserted]
    insert_buffer -buffer_cell $delay_cell -load_pins $gated -buffer_name port_delay_$index -net_name port_delay_$index
    lappend inserted [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $gated 0]] -filter "direction == output"]]
    incr ends [llength $gated]
  }
  # held, so that no repair resizes them into buffers
  if {[llength $inserted]} {
    set_dont_touch $inserted
  }
  puts "port delays: [llength $inserted] cells of $delay_cell in front of $ends gated register inputs"
}
