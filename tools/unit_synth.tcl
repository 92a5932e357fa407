# Synthesis of one unit of the RTL for an equivalence proof of a mutant, run by gatesyn

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $::env(THREADS)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# the same cells and register rules as the block's synthesis
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1}
set_dont_use {sg13g2_sdfrbp_* sg13g2_sdfrbpq_*}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $::env(TOP) -parameter TONES=$::env(TONES) -parameter POINTS=$::env(POINTS) {*}$::env(RTL)
link_design $::env(TOP)
synthesize -stages $::env(STAGES) -effort low
write_netlist -flat $::env(NETLIST)
