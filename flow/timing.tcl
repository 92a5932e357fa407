# Timing views at the slow and fast corners, and the constraints

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
    read_liberty -corner slow $memory_views/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $memory_views/lib/${macro}_fast_1p32V_m55C.lib
}

# A constraint whose object list matches nothing stops the flow.
proc read_constraints {} {
    global constraints
    with_output_to_variable messages { read_sdc $constraints }
    puts -nonewline $messages
    if {[regexp {not found|does nothing} $messages]} { error "$constraints names objects that the design lacks" }
}
