# Final database, netlist and parasitics of the readout block

source flow/settings.tcl
source flow/timing.tcl
source flow/checks.tcl
read_db $results/5_3_clock_repair.odb
set ::clock_tree_built 1
read_constraints

# Extraction drops the router's patches, so the layout is written first.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells $fill_cells $results/6_final.v

# parasitics at each corner, which differ only in the unit of capacitance
extract_parasitics -ext_model_file $extraction_rules
write_spef $results/6_final.spef
set file [open $results/6_final.spef]
set nominal [read $file]
close $file
dict for {corner scale} $capacitance_scale {
    set file [open $results/6_final_$corner.spef w]
    puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF"]
    close $file
    read_spef -corner $corner $results/6_final_$corner.spef
}

# reports on the extracted layout
report_checks -corner slow -path_delay max -group_path_count 5 -fields {fanout cap slew} > $results/6_final_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -fields {fanout cap slew} > $results/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/6_final_limits.rpt
report_summary final
