# Setup and hold at the D pins of the state-bit registers of the kernel unit's compare stage, on the final
# database with its parasitics at both corners

source flow/settings.tcl
source flow/timing.tcl
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_constraints
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_[string toupper $corner])
}

set pins [get_pins -of_objects [get_cells {u_kernel.res_state$*}] -filter "name == D"]
if {![llength $pins]} { error "compare stage: no state-bit register found" }
foreach pin $pins {
    set figures {}
    foreach corner $corners {
        set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner $corner] 0] slack]
        set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner $corner] 0] slack]
        lappend figures [format "setup %s %.3f hold %s %.3f" $corner $setup $corner $hold]
    }
    puts "compare stage [get_full_name $pin]: [join $figures {, }] ns"
}
