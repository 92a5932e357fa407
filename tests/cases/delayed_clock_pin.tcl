# Bad input for the clock skew bound, one drain register with two delay cells in series at its clock pin

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# first flip-flop of the drain, which runs on clk at every level
set register {}
foreach inst [$block getInsts] {
    if {[string match "*u_drain*" [$inst getName]] && [string match "sg13g2_*df*" [[$inst getMaster] getName]]} {
        set register $inst
        break
    }
}
if {$register eq {}} {
    error "no drain flip-flop found"
}

# The tree and the flops are dont_touch, which the database enforces on connections, so it is lifted for the edit.
set pin [$register findITerm CLK]
set net [$pin getNet]
$register setDoNotTouch 0
$net setDoNotTouch 0

set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set source $net
foreach stage {1 2} {
    set name [$register getName]_clock_delay_$stage
    set delay [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block ${name}_out]
    [$delay findITerm A] connect $source
    [$delay findITerm X] connect $out
    $delay setLocation {*}[$register getLocation]
    $delay setPlacementStatus PLACED
    set source $out
}
$pin disconnect
$pin connect $source
puts "delayed clock pin of [$register getName]"
write_db $::env(DELAYED_DB)
