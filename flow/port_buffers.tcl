# the buffers at the ports
# each ECO round gives a switching port that meets logic a buffer again and holds it through the round, because
# setup repair takes buffers out of critical paths, the port buffers among them (slow_rsp_valid lost its own in
# the clock tree stage). An inverter serves as well. The clock pins, which meet their mux, and test_mode and
# scan_en, constant under case analysis, are left out.
proc restore_port_buffers {} {
  global held_port_buffer
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in {clk_mc_hi clk_mc_lo clk_fab scan_clk test_mode scan_en}} {
      continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]
    if {![llength $loads] || [llength [lsearch -all -inline -not -regexp [lmap pin $loads { get_property [get_cells -of_objects $pin] ref_name }] {^(BUF|INV)}]] == 0} {
      continue
    }
    insert_buffer -buffer_cell $held_port_buffer -net [get_nets -of_objects $port] -buffer_name port_buffer -net_name ${name}_buffered
    puts "port buffer: $name"
  }
  # those of an earlier round are held again
  get_cells -quiet port_buffer*
}
