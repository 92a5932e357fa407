# Timing views at the slow and fast corners, and the constraints

define_corners {*}$corners
foreach corner $corners {
    foreach library [dict get $liberty_files $corner] {
        read_liberty -corner $corner $library
    }
}

# A constraint whose object list matches nothing stops the flow.
proc read_constraints {} {
    global constraints
    with_output_to_variable messages { read_sdc $constraints }
    puts -nonewline $messages
    if {[regexp {not found|does nothing} $messages]} { error "$constraints names objects that the design lacks" }
}
