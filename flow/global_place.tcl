source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]
set_thread_count $threads
read_db $build_dir/scan/offing_rse.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use

source [file join [file dirname [info script]] regions.tcl]

# placement
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# the chains are stitched after placement and leave it as it is, because placing again after stitching
# moved flops 100 um and more from their neighbours in the chain (cut diagnosis of release 1.0)
source [file join [file dirname [info script]] stitch.tcl]

# the regions are removed once they have placed the port registers and the muxes, so that later repair
# and legalization go free of them
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

file mkdir $build_dir/global_place
write_db $build_dir/global_place/offing_rse.odb
write_verilog $build_dir/global_place/offing_rse.v
write_def $build_dir/global_place/offing_rse.def

source [file join [file dirname [info script]] checks.tcl]
