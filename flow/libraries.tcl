foreach lef $lefs {
  read_lef $lef
}
# a stage that repairs hold sets corners to {slow fast} before it sources this
if {[info exists corners] && [llength $corners] > 1} {
  define_corners {*}$corners
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $slow_libs {
    read_liberty $lib
  }
}

# the platform gives M8 and M9 no resistance, which stops the supply checks
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
