# Wire and via parasitics of the top's estimates, fitted to its extraction
#
# The platform's layer values (setRC.tcl, a correlation on small blocks) give Metal5 0.086 fF/um
# and leave TopMetal1 to the LEF (0.110 fF/um). On the routed top of route g, a least-squares fit
# of the extracted wire capacitance of 13,476 nets against their routed length on each layer
# (scripts/fit_layer_rc.py, runs/snowbell_closure.rst) gives 0.176 (Metal2), 0.197 (Metal3),
# 0.196 (Metal4), 0.177 (Metal5) and 0.175 fF/um (TopMetal1). Long nets, which run on Metal4 to
# TopMetal1, were 1.28 times the platform's estimate at the nominal extraction, and sign-off's
# slow corner adds 12% to every capacitance. So the route stage's repairs saw the
# register file's read decode with 0.4 ns in hand where sign-off found it 0.7 ns short.
#
# Here each corner gets the fitted values scaled as sign-off scales its extraction (slow 1.12,
# fast 0.88, any other 1.0), and the cuts the LEF's resistance (20 ohm on Via1 to Via4, 4 on
# TopVia1, 2.2 on TopVia2), which sign-off's extraction uses and the platform sets at a tenth.
# Wire resistance stays the platform's.

# Capacitance (pF/um) at the nominal extraction and resistance (kohm/um) of each routing layer
set ::snowbell_layer_rc {
  Metal1    1.0e-10   8.54576e-03
  Metal2    1.760e-04 2.53519e-03
  Metal3    1.966e-04 1.54329e-03
  Metal4    1.958e-04 6.31424e-04
  Metal5    1.766e-04 6.84051e-04
  TopMetal1 1.746e-04 1.28049e-05
}
# Cut resistance (kohm) of the LEF
set ::snowbell_via_rc {Via1 2.0e-02 Via2 2.0e-02 Via3 2.0e-02 Via4 2.0e-02 TopVia1 4.0e-03 TopVia2 2.2e-03}
# The length-weighted mean over route g's wiring (Metal2 781, Metal3 782, Metal4 864, Metal5 551
# and TopMetal1 45 mm) for placement's estimates; the clock's is the platform's value raised in
# the same ratio (0.1871 / 0.1731)
set ::snowbell_wire_rc {signal 1.871e-04 2.07259e-03 clock 1.565e-04 2.48603e-03}

proc snowbell_corner_scale {corner} {
  switch -glob -- $corner {
    slow* { return 1.12 }
    fast* { return 0.88 }
    default { return 1.0 }
  }
}

proc snowbell_set_rc {args} {
  foreach {layer cap res} $::snowbell_layer_rc {
    foreach {corner scale} $args {
      set_layer_rc -layer $layer -capacitance [expr {$cap * $scale}] -resistance $res {*}$corner
    }
  }
  foreach {via res} $::snowbell_via_rc {
    foreach {corner scale} $args {
      set_layer_rc -via $via -resistance $res {*}$corner
    }
  }
  foreach {kind cap res} $::snowbell_wire_rc {
    foreach {corner scale} $args {
      set_wire_rc -$kind -capacitance [expr {$cap * $scale}] -resistance $res {*}$corner
    }
  }
}

set snowbell_corners [sta::scenes]
if {[llength $snowbell_corners] > 1} {
  set snowbell_rc_args {}
  foreach corner $snowbell_corners {
    lappend snowbell_rc_args [list -corner $corner] [snowbell_corner_scale $corner]
  }
  snowbell_set_rc {*}$snowbell_rc_args
} else {
  # One corner: the one that the session's Liberty names, or nominal
  snowbell_set_rc {} [snowbell_corner_scale [lindex $snowbell_corners 0]]
}
