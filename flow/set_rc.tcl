# Wire and via RC for the flow's estimates, matched to sign-off's extraction
#
# The platform's layer values come from a correlation on small designs and
# read low against the parasitics that sign-off extracts from this chip. On
# run F's routed chip (commit 061f866) the extracted wire capacitance was
# 1,363.76 pF at the typical corner, where the platform's per-layer values
# give 1,183.4 pF for the same routed lengths (Metal2 1,462,754 um, Metal3
# 2,410,995 um, Metal4 1,995,497 um, Metal5 1,901,857 um): 1.152 times. The
# slow corner's parasitics carry 1.12 times the capacitance and the fast
# corner's 0.88 times, with the same resistance. Sign-off gives every single
# cut 20 ohm (Via1 to Via4), where the platform gives 2 ohm, and the flow
# then saw 103 slew misses at global routing against 1,062 on the extracted
# wires (closure runs E and F, design review C11).
#
# So each corner gets the platform's capacitance scaled by the measured
# ratio, the kit's sheet resistance over the minimum width for each layer
# (the platform's values fold the vias into the wire), and sign-off's cut
# resistances. Placement estimates use one wire value, whose resistance of
# 2.07 ohm/um already matches the extracted 2.1 ohm/um with vias included.
source $::env(PLATFORM_DIR)/setRC.tcl

namespace eval scampi_rc {
  # ratio of extracted to estimated wire capacitance, for each corner
  variable scale [dict create slow [expr {1.152 * 1.12}] fast [expr {1.152 * 0.88}] typ 1.152]
  # platform capacitance in pF/um
  variable layer_c [dict create Metal2 1.69121E-04 Metal3 1.82832E-04 Metal4 1.66454E-04 Metal5 8.57431E-05]
  # sheet resistance over minimum width, kohm/um (0.103 ohm/sq at 0.20 um)
  variable layer_r [dict create Metal2 5.15E-04 Metal3 5.15E-04 Metal4 5.15E-04 Metal5 5.15E-04]
  # sign-off's resistance of one cut, kohm
  variable via_r [dict create Via1 20.0E-03 Via2 20.0E-03 Via3 20.0E-03 Via4 20.0E-03 TopVia1 4.0E-03 TopVia2 2.2E-03]
  variable signal_c 1.73072E-04
  variable clock_c 1.44812E-04
}

proc scampi_rc::apply {} {
  variable scale
  variable layer_c
  variable layer_r
  variable via_r
  variable signal_c
  variable clock_c
  set corners {}
  set corners [sta::scenes]
  foreach corner $corners {
    if {![dict exists $scale $corner]} { error "set_rc: no capacitance ratio for corner $corner" }
    set k [dict get $scale $corner]
    dict for {layer c} $layer_c {
      set_layer_rc -layer $layer -corner $corner -capacitance [expr {$c * $k}] -resistance [dict get $layer_r $layer]
    }
    dict for {via r} $via_r { set_layer_rc -via $via -corner $corner -resistance $r }
    set_wire_rc -signal -corner $corner -resistance 2.07259E-03 -capacitance [expr {$signal_c * $k}]
    set_wire_rc -clock -corner $corner -resistance 2.48603E-03 -capacitance [expr {$clock_c * $k}]
  }
  puts "set_rc: wire capacitance scaled for [join $corners {, }], sign-off's cut resistances"
}

scampi_rc::apply
