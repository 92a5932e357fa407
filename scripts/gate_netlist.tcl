# Gate netlist of a placed or routed readout block, from its DEF

source flow/settings.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $memory_views/lef/$macro.lef
}
read_def $::env(CHECK_DEF)
write_verilog $::env(NETLIST)
