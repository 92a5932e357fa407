# Hand-off views of the readout block, one corner and mode a session

source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views build/views

# With several corners loaded, a timing model takes the slow corner's clock-to-output at the fast one too, so each session loads one.
read_db $results/6_final.odb
set corners [list $corner]
source flow/timing.tcl
read_spef -corner $corner $results/6_final_$corner.spef

# The model is written without the ports' driving cells, which would be counted into every arc of its inputs.
set file [open constraints/readout_$mode.sdc]
set text [regsub -all -line {^set_driving_cell .*$} [read $file] ""]
close $file
set constraints $views/readout_${mode}_$corner.sdc
set file [open $constraints w]
puts -nonewline $file $text
close $file
set ::clock_tree_built 1
read_constraints

if {$mode eq "func"} {
    write_timing_model -corner $corner -library_name readout_$corner $views/readout_$corner.lib
}
if {$corner eq "slow"} {
    write_sdc $views/readout_$mode.sdc
}
if {$mode eq "func" && $corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/readout.lef
}
file delete $constraints
