# Wire parasitics for the flow's estimates, held to the sign-off extraction.
# Layer values are the platform's correlation figures (its setRC.tcl), with
# three changes seen against the kit's extraction rules on the routed block:
# - each cut has the resistance of the technology LEF (20 ohm, Cont 22), where
#   the platform's file gives a tenth of it;
# - Metal1 gets the LEF's plate and edge capacitance in place of the
#   platform's near-zero figure;
# - capacitance is scaled by 1.12 at the slow corner and 0.88 at the fast
#   one, as the sign-off extraction corners scale it (SPEF C_UNIT).
# Resistance is in kOhm per um and capacitance in pF per um, as OpenROAD
# reads them with the kit's Liberty units.
set rc_layers {
    Metal1 8.54576E-03 1.70E-04
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05
}
set rc_cuts {Via1 20.0E-3 Via2 20.0E-3 Via3 20.0E-3 Via4 20.0E-3 TopVia1 4.0E-3 TopVia2 2.2E-3}
set rc_signal {2.07259E-03 1.73072E-04}
set rc_clock {2.48603E-03 1.44812E-04}
set rc_scale {slow 1.12 fast 0.88 typ 1.0}

foreach corner [sta::scenes] {
    set scale [dict get $rc_scale $corner]
    foreach {layer res cap} $rc_layers {
        set_layer_rc -corner $corner -layer $layer -resistance $res -capacitance [expr {$cap * $scale}]
    }
    foreach {via res} $rc_cuts {
        set_layer_rc -corner $corner -via $via -resistance $res
    }
    set_wire_rc -corner $corner -signal -resistance [lindex $rc_signal 0] -capacitance [expr {[lindex $rc_signal 1] * $scale}]
    set_wire_rc -corner $corner -clock -resistance [lindex $rc_clock 0] -capacitance [expr {[lindex $rc_clock 1] * $scale}]
}
