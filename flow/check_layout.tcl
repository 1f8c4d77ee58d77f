source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(CHECK_DB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}
source [file join [file dirname [info script]] checks.tcl]
