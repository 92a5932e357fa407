# Bad input for the scan shift simulation, the placed design with the scan input of one flop inside a chain
# tied low

source flow/settings.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $memory_views/lef/$macro.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# a constant low from a tie cell that is already placed
set low ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_tielo"} {
        set low [[$inst findITerm L_LO] getNet]
        break
    }
}
if {$low eq ""} { error "no tie-low cell" }

# the first scan flop whose scan input comes straight from another flop, so that it sits inside a chain
foreach inst [$block getInsts] {
    set scan [$inst findITerm SCD]
    if {$scan eq "NULL" || [$scan getNet] eq "NULL"} continue
    set driver [[$scan getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Q"} continue
    $scan disconnect
    $scan connect $low
    puts "tied: scan input of [$inst getName], which followed [[$driver getInst] getName]"
    write_def $::env(BAD_DEF)
    exit 0
}
error "no flop inside a chain"
