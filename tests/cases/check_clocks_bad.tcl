# a clock tree with two faults that the clock check must report

set block [ord::get_db_block]
proc port_register {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set inst [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master] && ![string match HB* $master]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

# three delay cells in front of the clock pin of the host_req_ready register
set register [port_register host_req_ready]
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
set location [$register getLocation]
set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_SL]
for {set stage 0} {$stage < 3} {incr stage} {
  set delay [odb::dbInst_create $block $delay_master clock_delay_$stage]
  $delay setLocation {*}$location
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block clock_delay_net_$stage]
  [$delay findITerm Y] connect $net
}
$clock_pin connect $net

# the tree buffer in front of the host_rsp_valid register turned into a weak RVT one
set leaf [[[[port_register host_rsp_valid] findITerm CLK] getNet] getFirstOutput]
[$leaf getInst] swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# six delay cells between the tag SRAM's clock gate and its clock pin
foreach inst [$block getInsts] {
  if {[string map {\\ ""} [$inst getName]] eq "u_remap/u_remap_tag/u_macro"} {
    set sram $inst
  }
}
set clock_pin [$sram findITerm clk]
set net [$clock_pin getNet]
$clock_pin disconnect
set location [$sram getLocation]
for {set stage 0} {$stage < 6} {incr stage} {
  set delay [odb::dbInst_create $block $delay_master sram_clock_delay_$stage]
  $delay setLocation {*}$location
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block sram_clock_delay_net_$stage]
  [$delay findITerm Y] connect $net
}
$clock_pin connect $net
