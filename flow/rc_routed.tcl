# wire RC for timing on global routes
# The platform's layer RC reads the clock on the global routes 0.21 ns later than the
# extraction of the detailed routes, and the data paths with it, so that hold repaired
# there failed again after routing. Scaled by 0.6 in resistance and 0.8 in capacitance it
# reads every clock sink within 0.03 ns (standard deviation) of the extraction, with the
# units' means within 0.08 ns of each other (run record outline-2).
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
foreach {layer resistance capacitance} {
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
} {
  set_layer_rc -layer $layer -resistance [expr {0.6 * $resistance}] -capacitance [expr {0.8 * $capacitance}]
}
