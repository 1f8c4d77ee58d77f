# pins
# the data pins of the 256-bit ports spread along their whole edge region, with both directions of a
# byte side by side and the bytes in the same order on both edges, so that the datapath lays out in
# byte columns. Packed at the centre, 7,500 nets crossed the middle of a core 94 um tall.
proc bus_bits {name width} {
  set bits {}
  for {set i [expr {$width - 1}]} {$i >= 0} {incr i -1} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc byte_lanes {mask out in bytes} {
  set bits {}
  for {set byte 0} {$byte < $bytes} {incr byte} {
    if {$mask ne ""} {
      lappend bits "$mask\[$byte\]"
    }
    for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
      lappend bits "$out\[$bit\]" "$in\[$bit\]"
    }
  }
  return $bits
}

# places pins west to east (or south to north) from a start at a pitch, on the tracks of the layer,
# and returns the coordinate after the last one
proc place_row {names edge start pitch layer} {
  global die_height
  # M4 and M5 tracks share a 48 nm pitch at a 12 nm offset
  set at $start
  foreach name $names {
    set position [expr {0.012 + 0.048 * round(($at - 0.012) / 0.048)}]
    switch $edge {
      north { set location [list $position $die_height]; set size {0.024 0.192} }
      south { set location [list $position 0]; set size {0.024 0.192} }
      west  { set location [list 0 $position]; set size {0.192 0.024} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    set at [expr {$at + $pitch}]
  }
  return $at
}

# spreads pins evenly over a span of an edge
proc spread_row {names edge start end layer} {
  set pitch [expr {($end - $start) / [llength $names]}]
  place_row $names $edge [expr {$start + $pitch / 2}] $pitch $layer
}

# a port's control pins sit packed at the east end of its data. In the middle of the data they drew
# the control logic into the datapath, and 6,360 nets crossed one line of the core against 4,825.
proc port_row {data control edge start end} {
  global pin_pitch port_gap pin_layer_vertical
  set control_start [expr {$end - [llength $control] * $pin_pitch}]
  place_row $control $edge $control_start $pin_pitch $pin_layer_vertical
  spread_row $data $edge $start [expr {$control_start - $port_gap}] $pin_layer_vertical
}

set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set die_centre [expr {$die_width / 2}]

# north edge
# the AHB port takes the west end and the host port the rest up to the remap SRAMs, with its control pins
# beside the SRAMs that the address reaches first
set sram_row_width [expr {3 * [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x128] getWidth]] + 2 * $sram_channel}]
set sram_row_x [expr {0.048 * floor(($core_x1 - $sram_row_width) / 0.048)}]
set ahb_pins [concat clk_fab fab_rst_n ahb_hsel [bus_bits ahb_htrans 2] ahb_hwrite ahb_hready [bus_bits ahb_hsize 3] \
  ahb_hreadyout ahb_hresp [bus_bits ahb_haddr 12] [byte_lanes "" ahb_hwdata ahb_hrdata 4]]
set ahb_end [place_row $ahb_pins north [expr {$core_x0 + 1}] $pin_pitch $pin_layer_vertical]

set host_control [concat host_req_valid host_req_ready host_req_write host_req_last [bus_bits host_req_tag 8] [bus_bits host_req_addr 40] \
  host_rsp_valid host_rsp_ready host_rsp_last host_rsp_error [bus_bits host_rsp_tag 8]]
set host_end [expr {$sram_row_x - $port_gap}]
port_row [byte_lanes host_req_mask host_req_data host_rsp_data 32] $host_control north [expr {$ahb_end + $port_gap}] $host_end

# south edge
# the clocks sit at the centre, the fast port over the west half and the slow port over the east half up
# to the SRAMs
proc tier_control {tier} {
  concat ${tier}_cmd_valid ${tier}_cmd_ready ${tier}_cmd_write ${tier}_cmd_last [bus_bits ${tier}_cmd_tag 8] \
    ${tier}_rsp_valid ${tier}_rsp_ready ${tier}_rsp_last ${tier}_rsp_error [bus_bits ${tier}_rsp_tag 8] \
    [bus_bits ${tier}_cmd_addr 40]
}
set centre_pins {clk_mc_hi mc_rst_n clk_mc_lo}
set centre_gap 1.0
place_row $centre_pins south [expr {$die_centre - $pin_pitch}] $pin_pitch $pin_layer_vertical
port_row [byte_lanes fast_cmd_mask fast_cmd_data fast_rsp_data 32] [tier_control fast] south [expr {$core_x0 + 1}] [expr {$die_centre - $centre_gap}]
port_row [byte_lanes slow_cmd_mask slow_cmd_data slow_rsp_data 32] [tier_control slow] south [expr {$die_centre + $centre_gap}] $host_end

# west edge
set test_pins [concat scan_clk test_mode scan_en [bus_bits scan_in 16] [bus_bits scan_out 16]]
set test_pitch [expr {($core_y1 - $core_y0 - 2) / [llength $test_pins]}]
place_row $test_pins west [expr {$core_y0 + 1}] $test_pitch $pin_layer_horizontal
