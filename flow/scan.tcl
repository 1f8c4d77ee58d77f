source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]
read_db $build_dir/floorplan/offing_rse.odb

# scan flops
# every plain rising-edge flop becomes its scan twin under the same name. The twins have no
# asynchronous clear, so flops with one stay plain, as do the clock mux and the reset synchronizers.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no net on the scan_en port"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [string map {\\ ""} [$inst getName]]
  if {![dict exists $scan_swaps $master_name]} {
    if {[string match *DFF* $master_name]} {
      dict incr kept $master_name
    }
    continue
  }
  set excluded 0
  foreach pattern $scan_excluded {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    dict incr kept $master_name
    continue
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set raw_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_swaps $master_name]] $raw_name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped"
dict for {master count} $kept {
  puts "scan: $count $master kept out of scan"
}
global_connect

file mkdir $build_dir/scan
write_db $build_dir/scan/offing_rse.odb
write_verilog $build_dir/scan/offing_rse.v
