# Bad input for the scan hold ECO: every hold gate at its macro pin
# A weak spare then drives the long wire to the pin itself, and the ECO's
# slew check must stop the run (u_desc's request pin, 276 um from its gate,
# was 1.3 ns against a 0.595 ns limit at the slow corner in sign-off).
proc hold_points {pin} {
    return [list $pin]
}
