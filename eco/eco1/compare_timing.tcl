# Setup and hold at the D pins of the ECO's registers, on a final database and its parasitics at both corners

source flow/settings.tcl
source flow/timing.tcl
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_constraints
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_[string toupper $corner])
}

foreach register $::env(REGISTERS) {
    foreach pin [get_pins -of_objects [get_cells "$register\$*"] -filter "name == D"] {
        set figures {}
        foreach corner $corners {
            set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner $corner] 0] slack]
            set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner $corner] 0] slack]
            lappend figures [format "setup %s %.3f hold %s %.3f" $corner $setup $corner $hold]
        }
        puts "compare stage [get_full_name $pin]: [join $figures {, }] ns"
    }
}
