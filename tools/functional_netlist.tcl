# The placed netlist without its scan outputs, for the equivalence check in functional mode (laypnr)

read_db $::env(RESULTS)/3_place.odb
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    if {![string match scan_out* [$port getName]]} continue
    [$port getNet] setDoNotTouch 0
    odb::dbBTerm_destroy $port
}
write_verilog $::env(NETLIST)
