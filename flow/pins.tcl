# pins
# the data pins of the 256-bit ports sit near the middle of their edge, with both directions of a byte side
# by side and the bytes in the same order on both edges, so that each byte lane crosses the block in one column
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

set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set die_centre [expr {$die_width / 2}]

# north edge
set ahb_pins [concat clk_fab fab_rst_n ahb_hsel [bus_bits ahb_htrans 2] ahb_hwrite ahb_hready [bus_bits ahb_hsize 3] \
  ahb_hreadyout ahb_hresp [bus_bits ahb_haddr 12] [byte_lanes "" ahb_hwdata ahb_hrdata 4]]
place_row $ahb_pins north [expr {$core_x0 + 1}] $pin_pitch $pin_layer_vertical

set host_data [byte_lanes host_req_mask host_req_data host_rsp_data 32]
set host_request [concat host_req_valid host_req_ready host_req_write host_req_last [bus_bits host_req_tag 8] [bus_bits host_req_addr 40]]
set host_response [concat host_rsp_valid host_rsp_ready host_rsp_last host_rsp_error [bus_bits host_rsp_tag 8]]
set data_start [expr {$die_centre - [llength $host_data] * $pin_pitch / 2}]
place_row $host_request north [expr {$data_start - [llength $host_request] * $pin_pitch}] $pin_pitch $pin_layer_vertical
set after [place_row $host_data north $data_start $pin_pitch $pin_layer_vertical]
place_row $host_response north $after $pin_pitch $pin_layer_vertical

# south edge
proc tier_control {tier} {
  concat ${tier}_cmd_valid ${tier}_cmd_ready ${tier}_cmd_write ${tier}_cmd_last [bus_bits ${tier}_cmd_tag 8] \
    ${tier}_rsp_valid ${tier}_rsp_ready ${tier}_rsp_last ${tier}_rsp_error [bus_bits ${tier}_rsp_tag 8] \
    [bus_bits ${tier}_cmd_addr 40]
}
set centre_pins {clk_mc_hi mc_rst_n clk_mc_lo}
set centre_gap 1.0
set fast_data [byte_lanes fast_cmd_mask fast_cmd_data fast_rsp_data 32]
set slow_data [byte_lanes slow_cmd_mask slow_cmd_data slow_rsp_data 32]
set fast_start [expr {$die_centre - $centre_gap - [llength $fast_data] * $pin_pitch}]
place_row [tier_control fast] south [expr {$fast_start - [llength [tier_control fast]] * $pin_pitch}] $pin_pitch $pin_layer_vertical
place_row $fast_data south $fast_start $pin_pitch $pin_layer_vertical
place_row $centre_pins south [expr {$die_centre - $pin_pitch}] $pin_pitch $pin_layer_vertical
set after [place_row $slow_data south [expr {$die_centre + $centre_gap}] $pin_pitch $pin_layer_vertical]
place_row [tier_control slow] south $after $pin_pitch $pin_layer_vertical

# west edge
set test_pins [concat scan_clk test_mode scan_en [bus_bits scan_in 16] [bus_bits scan_out 16]]
set test_pitch [expr {($core_y1 - $core_y0 - 2) / [llength $test_pins]}]
place_row $test_pins west [expr {$core_y0 + 1}] $test_pitch $pin_layer_horizontal
