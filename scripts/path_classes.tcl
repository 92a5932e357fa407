# Worst setup slack of the core clock's paths by class at the slow corner, on a routed database with its parasitics,
# against the constraints in SDC (the layout's own unless named)

source flow/settings.tcl
source flow/timing.tcl
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
if {[info exists ::env(SDC)]} { set constraints $::env(SDC) }
read_constraints
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_[string toupper $corner])
}

# classes by the endpoint's name, first match wins
set classes {
    "sum memory read"      {^u_sum_[iq][01]\.rd_data}
    "weight memory read"   {^u_weights\.rdata}
    "lane mixer"           {^g_lane\[[0-9]+\]\.u_lane\.mix_[iq]\[}
    "kernel product"       {^u_kernel\.product_}
    "kernel difference"    {^u_kernel\.term\[}
    "compare stage"        {^u_kernel\.res_state}
    "drain clock gate"     {^u_drain\..*u_gate|^u_drain\.u_output_gate}
    "invalid-sample flag"  {frame_invalid|bank_invalid|last_bank_invalid}
    "result port"          {^res_}
    "drain port"           {^drain_}
    "memory input"         {^u_(sum_[iq][01]|weights)\.u_macro/}
}
proc class_of {endpoint} {
    global classes
    foreach {name pattern} $classes {
        if {[regexp $pattern $endpoint]} { return $name }
    }
    return other
}

# the worst path to each endpoint of the core clock, in order of slack
set worst [dict create]
set rows {}
foreach path [find_timing_paths -path_group clk -path_delay max -corner slow -group_path_count 20000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set class [class_of $endpoint]
    if {![dict exists $worst $class]} { dict set worst $class [list $slack $endpoint] }
    if {[llength $rows] < 10} { lappend rows [list $slack $class $endpoint [get_full_name [get_property $path startpoint]]] }
}
foreach row $rows {
    lassign $row slack class endpoint startpoint
    puts [format "worst path: %+.3f ns %s, %s to %s" $slack $class $startpoint $endpoint]
}
foreach {name pattern} [concat $classes {other {}}] {
    if {[dict exists $worst $name]} {
        lassign [dict get $worst $name] slack endpoint
        puts [format "class %s: setup slow %+.3f ns at %s" $name $slack $endpoint]
    } else {
        puts "class $name: no endpoint among the 20000 worst"
    }
}
