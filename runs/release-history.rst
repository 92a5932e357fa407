Release history
===============

The targets of the readout block and the figures of every release before release 1.10, as the README carried
them until the release after. Each column names the fresh-clone sign-off run that gave it, and each release's record
(``release-*.rst`` in this folder) tells its runs. The current release's figures stand in the README.

Release 1.0 sets the state bit on ``integral >= threshold``.
Release 1.1 sets it on ``integral > threshold``, made as ECO 1 on release 1.0's routed database (doc/eco.rst).
Release 1.2 has 1.1's function in the RTL and a new layout with spare cells and designed reset trees, and keeps
the same abstract. Release 1.2.1 adds the bank's invalid-sample flag in bit 16 of the drain header, made as
ECO 2 on release 1.2's routed database from its spare cells and metal alone (doc/eco.rst, ECO 2). Release 1.3
has 1.2.1's function with the flag in the RTL, in a new layout built at 7.69 ns for two speed grades of ``clk``,
115 MHz and 130 MHz, with the same outline, pins and abstract (doc/physical.rst, 130 MHz grade), but its
130 MHz grade was not signed off because of a fault in the testbench. Release 1.3.1 is release 1.3's layout and
views with the testbench corrected, signed off at both grades (runs/release-1.3.1.rst). Release 1.4 has 1.3.1's
function, cycle for cycle at the ports, with clock gates on the datapath that cut the power on the workload by
18% at 115 MHz and 20% at 130 MHz, in a new layout with the same outline, pins and abstract (doc/physical.rst,
Power). Release 1.5 adds ``readout8``, the same RTL with eight tone lanes, in its own outline at 115 MHz, and
leaves release 1.4's ``readout`` and its layout as they were (doc/physical.rst, Eight-tone derivative).
Figures of 1.0 come from run S4, ``make signoff`` from a fresh clone of commit 0dd88ae into an empty build folder
(runs/release-1.0.rst), those of 1.1 from S5, the same on commit 30fc92a (runs/release-1.1.rst), those of
1.2 from S6, the same on commit 0c60e88 (runs/release-1.2.rst), those of 1.3 from S8, the same on commit
ee0dbfd (runs/release-1.3.rst), those of 1.3.1 from S9, the same on commit caf4e25 (runs/release-1.3.1.rst),
those of 1.4 from S10, the same on commit a85b50d (runs/release-1.4.rst), and those of ``readout8`` in release 1.5
from S12, the same on commit 3aca45f, which rebuilt release 1.4's ``readout`` equal to S10
(runs/release-1.5.rst).

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Release 1.0 (S4)
     - Release 1.1 (S5)
     - Release 1.2 (S6)
     - Release 1.3 (S8)
     - Release 1.3.1 (S9)
     - Release 1.4 (S10)
     - ``readout8``, release 1.5 (S12)
     - Source
   * - Core clock, 115 MHz grade, slow corner (1.08 V, 125 C)
     - 8.70 ns
     - setup slack +1.194 ns
     - +0.547 ns
     - +0.812 ns
     - +1.085 ns
     - +1.085 ns
     - +1.060 ns
     - +0.479 ns (built at 8.70 ns)
     - slack
   * - Core clock, 130 MHz grade, slow corner
     - 7.69 ns
     -  
     -  
     -  
     - +0.075 ns
     - +0.075 ns, signed off
     - +0.050 ns, signed off
     - not a grade of ``readout8``
     - slack, ``readout130``
   * - Hold, slow and fast corners, both modes
     - met
     - +0.071 ns
     - +0.072 ns
     - +0.078 ns
     - +0.072 ns at both grades
     - +0.072 ns at both grades
     - +0.071 ns at both grades
     - +0.096 ns
     - slack
   * - Uncertainty
     - 0.26 ns setup, 50 ps hold
     - applied
     - applied
     - applied
     - applied
     - applied
     - applied
     - applied
     - sdc
   * - Port budgets
     - ADC 3.5, drain 4.35, result 3.9, ring 10 ns
     - met at the chip's route loads (17 to 178 fF)
     - met
     - met
     - met at both grades
     - met at both grades
     - met at both grades
     - met at the same loads
     - sdc, slack
   * - Latency, last of six tones
     - at most 16 cycles, same every shot
     - 15 and 15
     - 15 and 15
     - 15 and 15
     - 15 and 15 at both grades
     - 15 and 15 at both grades
     - 15 and 15 at both grades
     - at most 17 cycles at eight tones (the specification's 10 + t): 17 and 17 at eight tones
     - bench, ``test=workload``
   * - Back-to-back 2-point shots
     - one shot every 16 cycles
     - 16 cycles
     - 16 cycles
     - 16 cycles
     - 16 cycles at both grades
     - 16 cycles at both grades
     - 16 cycles at both grades
     - 16 cycles at eight tones
     - bench
   * - Banks dropped with ``drain_ready`` high
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0 at 2 shots a bank, the fewest at eight tones
     - bench
   * - Testbench runs
     - every run passes
     - passed
     - passed
     - passed
     - 12 of 12 at 115 MHz; 11 of 12 at 130 MHz, ``backpressure`` fails for a reason of the testbench's own (Status)
     - 12 of 12 at both grades
     - 12 of 12 at both grades, and every port equal to 1.3.1's in every cycle over 196 runs (``make cosim``)
     - 12 of 12
     - bench
   * - Outline
     - frozen at RTL freeze, 1651.20 x 1103.76 um, 1.5:1
     - 1,822,528.5 um2 (at most 1,822,600), 1.496:1
     - the same, frozen
     - the same
     - the same
     - the same
     - the same
     - frozen for ``readout8`` at 1747.20 x 1168.02 um by the same rule, 2,040,764.5 um2 (at most 2,040,800), 1.496:1
     - goals, ``make check``, frozen
   * - Abstract
     - the same in every release
     - ``views/readout.lef``
     - the same
     - built equal to it byte for byte
     - built equal to it byte for byte
     - built equal to it byte for byte
     - built equal to it byte for byte
     - ``views/readout8.lef``, built equal to it byte for byte
     - ``make views``
   * - Utilization of the area left by macros and halos
     - 56%
     - 56.1%
     - 56.1%
     - 56.8%, 56.3% without the spares
     - 56.9%, 56.4% without the spares
     - 56.9%, 56.4% without the spares (release 1.3's layout)
     - 56.97%, 56.5% without the spares
     - 56.4%, 55.9% without the spares
     - ``make check``
   * - Spare cells
     - about 0.5 points, every register within about 150 um
     - none
     - none
     - 20 clusters of 16 cells, 5,008 um2 (0.48 points); every register within 212 um, the likely ones within 177 um
     - the same clusters; every register within 220 um, the likely ones within 187 um
     - the same clusters; every register within 220 um, the likely ones within 187 um
     - the same count and mix in new places; every register within 208 um, the likely ones within 184 um
     - 25 clusters of 16 cells, 6,260 um2 (0.50 points); every register within 209 um, the likely ones within 177 um
     - ``make check``
   * - Spare flops' clock
     - a clock within 50 um
     -  
     -  
     - no clock (ECO 2 ran 79 to 114 um of clock wire)
     - on the core clock, driven from within 49.6 um
     - on the core clock, driven from within 49.6 um
     - on the core clock, driven from within 45.5 um
     - on the core clock, driven from within 49.0 um
     - ``make check``
   * - Reset trees
     - designed, at most 5 levels, no chain
     - 19 levels of repair buffers, 0.38 to 4.82 ns at the slow corner
     - the same
     - core 3 levels, 246 buffers, 0.71 to 0.90 ns; ring 2 levels
     - core 3 levels, 248 buffers, 0.71 to 0.96 ns; ring 2 levels
     - core 3 levels, 248 buffers; ring 2 levels, as 1.3
     - core 3 levels; ring 2 levels
     - core 3 levels; ring 2 levels
     - ``make clock-tree``
   * - Layers
     - signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 to the chip
     - signals on Metal2 to Metal5; grid of Metal1 rails, Metal5 straps over the five memories and TopMetal1 straps over the whole block; nothing on TopMetal2
     - the same
     - the same
     - the same
     - the same
     - the same
     - the same
     - routing, ``make check``, ``make check-views``
   * - Static IR drop
     - 2% per rail, shared with the chip
     - 0.102% (1.23 mV at 34.35 mW) at the chip's TopMetal2 crossings, against the block's share of 0.5%
     - 0.102% (1.23 mV at 34.43 mW)
     - 0.119% (1.42 mV at 34.67 mW)
     - 0.102% (1.22 mV at 34.59 mW) at 115 MHz, 0.114% (1.36 mV at 38.35 mW) at 130 MHz
     - 0.102% (1.22 mV at 34.59 mW) at 115 MHz, 0.114% (1.36 mV at 38.35 mW) at 130 MHz
     - 0.078% (0.93 mV at 28.26 mW) at 115 MHz, 0.086% (1.04 mV at 30.78 mW) at 130 MHz
     - 0.096% (1.15 mV at 34.16 mW)
     - ir, goals
   * - Power on the workload, 115 MHz
     - at most 31.1 mW from release 1.4, 10% below 1.3.1
     - 34.35 mW
     - 34.43 mW
     - 34.67 mW
     - 34.59 mW
     - 34.59 mW
     - 28.26 mW
     - 34.16 mW at eight tones, no target
     - power, goals
   * - Power on the workload, 130 MHz
     - at most 34.5 mW from release 1.4
     -  
     -  
     -  
     - 38.35 mW
     - 38.35 mW
     - 30.78 mW
     -  
     - power, goals ``readout130``
   * - Broadcast and strobe fanout after placement and routing
     - 24 loads
     - worst 20
     - worst 20
     - worst 21
     - worst 24
     - worst 24
     - worst 20
     - worst 14
     - ``make fanout``
   * - Cells as placed
     - about 32,000
     - 32,437
     - 32,465
     - 32,723, 32,403 without the spares
     - 33,124, 32,804 without the spares
     - 33,124, 32,804 without the spares
     - 33,065, 32,745 without the spares
     - about 40,000 at eight tones: 39,698, 39,298 without the spares
     - placement
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean
     - clean
     - clean
     - clean
     - clean
     - clean
     - drc, lvs, antenna
   * - Line and branch coverage
     - 90%
     - 100% and 99.7%
     - 100% and 99.7%
     - 100% and 99.7%
     - 100% and 99.7% at 115 MHz; at 130 MHz not run (Status)
     - 100% and 99.7% at both grades
     - 100% and 99.7% at both grades
     - 100% and 99.7%
     - coverage
   * - Mutants caught
     - 26 of 30, 14 of 20 control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20 at 115 MHz; at 130 MHz not run (Status)
     - 30 of 30, 20 of 20 at both grades
     - 30 of 30, 20 of 20 at both grades
     - 29 of 30, 19 of 20 (two survivors that change no port, Status)
     - mutants
   * - ECO size (1.1)
     - at most twice the plan's estimate, no cell of 1.0 moved
     -  
     - 216 cells added, 188 removed, 0 moved, 654 nets rerouted (goals 440, 376, 0, 1,314)
     -  
     -  
     -  
     -  
     -  
     - frozen, goals
   * - ECO size (1.2.1)
     - metal only, at most twice the plan's estimate
     -  
     -  
     - 1.2.1 (S7): 0 cells added, removed, resized or moved, 50 nets rerouted (goal 72), base layers unchanged
     -  
     -  
     -  
     -  
     - frozen, goals

Release 1.5 in the README
-------------------------

The README carried release 1.5's figures beside release 1.6's until release 1.7. They come from run S12, ``make
signoff`` from a fresh clone of commit 3aca45f, where ``readout`` is release 1.4's layout (runs/release-1.5.rst).

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - ``readout`` 1.5 (S12)
     - ``readout130`` 1.5 (S12)
     - ``readout8`` 1.5 (S12)
     - Source
   * - Die area, by the rule: routed cells at 56% of the area left by memories and halos, 1.5:1
     - release 1.6: ``readout`` at most 1,731,400 um2, ``readout8`` at most 1,938,700 um2 (5% below 1.4 and 1.5)
     - 1,822,528.5 um2, 1651.20 x 1103.76 um
     - the same layout
     - 2,040,764.5 um2, 1747.20 x 1168.02 um
     - goals, ``make outline``, ``make check``
   * - Memories' keep-outs
     - sized by what pins, grid and routing need
     - 777,634 um2 (20 um)
     - the same
     - the same
     - ``make area-breakdown``
   * - Utilization of the area left by memories and halos
     - 56%, within 55.0 to 57.0%
     - 57.0%
     - 57.0%
     - 56.4%
     - ``make check``
   * - Core clock, slow corner (1.08 V, 125 C)
     - 8.70 ns at 115 MHz, 7.69 ns at 130 MHz
     - +1.060 ns
     - +0.050 ns
     - +0.479 ns
     - slack
   * - Hold, slow and fast corners, both modes
     - met
     - +0.071 ns
     - +0.071 ns
     - +0.096 ns
     - slack
   * - Uncertainty
     - 0.26 ns setup, 50 ps hold
     - applied
     - applied
     - applied
     - sdc
   * - Port budgets
     - ADC 3.5, drain 4.35, result 3.9, ring 10 ns
     - met
     - met
     - met
     - sdc, slack
   * - Latency, last tone
     - at most 16 cycles at six tones, 17 at eight, same every shot
     - 15 and 15
     - 15 and 15
     - 17 and 17
     - bench, ``test=workload``
   * - Back-to-back 2-point shots
     - one shot every 16 cycles
     - 16 cycles
     - 16 cycles
     - 16 cycles
     - bench
   * - Banks dropped with ``drain_ready`` high
     - 0
     - 0
     - 0
     - 0
     - bench
   * - Function against release 1.5
     - cycle-exact at every port
     -  
     -  
     -  
     - ``make cosim``
   * - Testbench runs
     - every run passes
     - 12 of 12
     - 12 of 12
     - 12 of 12
     - bench
   * - Power on the workload
     - ``readout`` at most 31.1 mW at 115 MHz and 34.5 mW at 130 MHz; ``readout8`` reported against release 1.5
     - 28.26 mW
     - 30.78 mW
     - 34.16 mW
     - power, goals
   * - Static IR drop
     - 2% per rail, the block's share 0.5%
     - 0.078%
     - 0.086%
     - 0.096%
     - ir
   * - Clock tree at the slow corner
     -  
     - skew 0.213 ns, insertion 1.363 ns
     - the same
     - skew 0.280 ns, insertion 1.513 ns
     - clocks
   * - Spare cells
     - about 0.5 points, every register within about 150 um
     - 20 clusters, 5,008 um2 (0.48 points); within 208 um, 184 um
     - the same
     - 25 clusters, 6,260 um2 (0.50 points); within 209 um, 177 um
     - ``make check``
   * - Broadcast and strobe fanout after placement and routing
     - 24 loads
     - worst 20
     - the same
     - worst 14
     - ``make fanout``
   * - Cells as placed
     - about 32,000 (``readout``), about 40,000 (``readout8``)
     - 33,065
     - the same
     - 39,698
     - placement
   * - Registers
     -  
     - 4,976
     - the same
     - 5,884
     - synthesis
   * - Layers
     - signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 to the chip
     - the same
     - the same
     - the same
     - routing, ``make check``
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean
     - clean
     - drc, lvs, antenna
   * - Line and branch coverage
     - 90%
     - 100% and 99.7%
     - 100% and 99.7%
     - 100% and 99.7%
     - coverage
   * - Mutants caught
     - 26 of 30, 14 of 20 control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 29 of 30, 19 of 20
     - mutants
   * - Abstract
     - kept byte for byte from the release that set the outline
     - release 1.0's
     - the same
     - release 1.5's
     - ``make views``, rebuilt

Releases 1.6 and 1.7 in the README
-----------------------------------

The README carried release 1.7's figures beside release 1.6's until release 1.8. Those of release 1.7 come from
run S14, ``make signoff`` from a fresh clone of commit 1c11290 (runs/release-1.7.rst), and those of release 1.6
from S13, the same on commit 5ac0e07 (runs/release-1.6.rst).

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - ``readout`` 1.7 (S14)
     - ``readout130`` 1.7 (S14)
     - ``readout8`` 1.7 (S14)
     - ``readout`` 1.6 (S13)
     - ``readout130`` 1.6 (S13)
     - ``readout8`` 1.6 (S13)
     - Source
   * - Die area, by the rule: routed cells at 56% of the area left by memories and halos, 1.5:1
     - release 1.6's outlines: ``readout`` at most 1,729,400 um2, ``readout8`` at most 1,928,600 um2
     - 1,729,311.9 um2, 1610.88 x 1073.52 um, 1.501:1, release 1.6's
     - the same layout
     - 1,928,525.8 um2, 1700.64 x 1134.00 um, 1.500:1, release 1.6's
     - 1,729,311.9 um2, 1610.88 x 1073.52 um, 1.501:1
     - the same layout
     - 1,928,525.8 um2, 1700.64 x 1134.00 um, 1.500:1
     - goals, ``make outline``, ``make check``
   * - Memories' keep-outs
     - sized by what pins, grid and routing need
     - 701,270 um2, as in 1.6
     - the same
     - the same
     - 701,270 um2 (halos 4 um at the pins, 3 um elsewhere, 12 um west of the weights)
     - the same
     - the same
     - ``make area-breakdown``
   * - Utilization of the area left by memories and halos
     - 56%, within 55.0 to 57.0%
     - 55.9%
     - 55.9%
     - 55.9%
     - 56.4%
     - 56.4%
     - 56.1%
     - ``make check``
   * - Core clock, slow corner (1.08 V, 125 C)
     - 8.70 ns at 115 MHz, 7.69 ns at 130 MHz
     - setup slack +1.212 ns (built at 7.69 ns)
     - +0.202 ns
     - +0.554 ns
     - setup slack +1.158 ns (built at 7.69 ns)
     - +0.148 ns
     - +0.418 ns
     - slack
   * - Hold, slow and fast corners, both modes
     - met
     - +0.072 ns
     - +0.072 ns
     - +0.079 ns
     - +0.079 ns
     - +0.079 ns
     - +0.081 ns
     - slack
   * - Uncertainty
     - 0.26 ns setup, 50 ps hold
     - applied
     - applied
     - applied
     - applied
     - applied
     - applied
     - sdc
   * - Port budgets
     - ADC 3.5, drain 4.35, result 3.9, ring 10 ns
     - met at the chip's route loads (17 to 178 fF)
     - met
     - met
     - met at the chip's route loads (17 to 178 fF)
     - met
     - met
     - sdc, slack
   * - Latency, last tone
     - at most 16 cycles at six tones, 17 at eight, same every shot
     - 15 and 15
     - 15 and 15
     - 17 and 17
     - 15 and 15
     - 15 and 15
     - 17 and 17
     - bench, ``test=workload``
   * - Back-to-back 2-point shots
     - one shot every 16 cycles
     - 16 cycles
     - 16 cycles
     - 16 cycles
     - 16 cycles
     - 16 cycles
     - 16 cycles
     - bench
   * - Banks dropped with ``drain_ready`` high
     - 0
     - 0
     - 0
     - 0 at 2 shots a bank
     - 0
     - 0
     - 0 at 2 shots a bank
     - bench
   * - Function against the release before
     - cycle-exact at every port
     - synthesized netlist equal to release 1.6's by SHA-256 (N2), so 1.6's function by construction
     - (the same netlist)
     - equal to release 1.6's (N3)
     - 196 of 196 runs with every port equal at every edge, at both periods
     - (the same runs)
     - 196 of 196
     - ``make synth``, ``make cosim``
   * - Testbench runs
     - every run passes
     - 12 of 12
     - 12 of 12
     - 12 of 12
     - 12 of 12
     - 12 of 12
     - 12 of 12
     - bench
   * - Power on the workload
     - ``readout`` at most 31.1 mW at 115 MHz and 34.5 mW at 130 MHz; ``readout8`` reported against release 1.6, a rise over 2% explained
     - 26.86 mW
     - 29.24 mW
     - 32.94 mW (+0.3%)
     - 27.31 mW
     - 29.72 mW
     - 32.84 mW
     - power, goals
   * - Static IR drop
     - 2% per rail, the block's share 0.5%
     - 0.096% (1.15 mV)
     - 0.105% (1.27 mV)
     - 0.090% (1.08 mV)
     - 0.101% (1.21 mV)
     - 0.112% (1.35 mV)
     - 0.105% (1.26 mV)
     - ir
   * - Clock tree at the slow corner
     - ``clk`` skew at most 0.20 ns by ``make clock-tree``
     - skew 0.157 ns by ``make clock-tree``, 0.151 ns by the sign-off; insertion 1.456 ns, slew 79 ps
     - the same
     - skew 0.146 ns, 0.150 ns by the sign-off; insertion 1.388 ns
     - skew 0.294 ns, insertion 1.569 ns, slew 77 ps
     - the same
     - skew 0.308 ns, insertion 1.472 ns
     - ``make clock-tree``, clocks
   * - Spare cells
     - about 0.5 points, every register within 150 um
     - 21 clusters in 42 halves of 8 cells, 5,258 um2 (0.51 points); every register within 136.4 um
     - the same
     - 25 clusters in 50 halves, 6,260 um2 (0.51 points); within 135.2 um
     - 21 clusters of 16 cells, 5,258 um2 (0.51 points); every register within 208.3 um, the likely ones within 181.9 um
     - the same
     - 25 clusters, 6,260 um2 (0.51 points); within 212.2 um, 177.0 um
     - ``make check``
   * - Broadcast and strobe fanout after placement and routing
     - 24 loads
     - worst 24
     - the same
     - worst 15
     - worst 24
     - the same
     - worst 15
     - ``make fanout``
   * - Cells as placed
     - about 32,000 (``readout``), about 40,000 (``readout8``)
     - 31,698, 31,362 without the spares
     - the same
     - 37,776, 37,376 without the spares
     - 31,766, 31,430 without the spares
     - the same
     - 37,978, 37,578 without the spares
     - placement
   * - Registers
     -  
     - 4,883
     - the same
     - 5,791
     - 4,883
     - the same
     - 5,791
     - synthesis
   * - Layers
     - signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 to the chip
     - signals on Metal2 to Metal5; Metal1 rails, Metal5 over the memories, TopMetal1 over the block; nothing on TopMetal2
     - the same
     - the same
     - signals on Metal2 to Metal5; Metal1 rails, Metal5 over the memories, TopMetal1 over the block; nothing on TopMetal2
     - the same
     - the same
     - routing, ``make check``
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean
     - clean
     - clean
     - clean
     - clean
     - drc, lvs, antenna
   * - Line and branch coverage
     - 90%
     - 100% and 99.7%
     - 100% and 99.7%
     - 100% and 99.7%
     - 100% and 99.7%
     - 100% and 99.7%
     - 100% and 99.7%
     - coverage
   * - Mutants caught
     - 26 of 30, 14 of 20 control; release 1.7: every mutant of the draw
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 27 of 30, 19 of 20 (Status)
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 27 of 30, 19 of 20 (Status)
     - mutants
   * - Abstract
     - kept byte for byte from the release that set the outline
     - ``views/readout.lef``, release 1.6's, built equal to it
     - the same
     - ``views/readout8.lef``, release 1.6's, built equal to it
     - ``views/readout.lef``, new, built equal to it
     - the same
     - ``views/readout8.lef``, new, built equal to it
     - ``make views``, rebuilt

Releases 1.8 and 1.9 in the README
----------------------------------

The README carried these figures at release 1.9. Those of release 1.9 come from run S16, ``make signoff`` from a
fresh clone of commit b346b86 (runs/release-1.9.rst), and ``readout``, ``readout130``, ``readout8`` and
``readout_short`` are release 1.8's builds, equal by SHA-256.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - ``readout``
     - ``readout130``
     - ``readout8``
     - ``readout8_130``
     - ``readout_short``
     - Source
   * - Die, frozen outline
     - routed cells at 56% of the area left by memories and halos, 1.5:1
     - 1610.88 x 1073.52 um
     - the same layout
     - 1700.64 x 1134.00 um
     - ``readout8``'s
     - 1477.44 x 990.36 um
     - goals, ``make outline``
   * - Utilization of that area
     - 55.0 to 57.0%
     - 55.9%
     - 55.9%
     - 55.9%
     - 56.7%
     - 56.3%
     - ``make check``
   * - Setup, slow corner
     - 8.70 ns, or 7.69 ns at 130 MHz
     - +1.212 ns (built at 7.69 ns)
     - +0.202 ns
     - +0.554 ns
     - +0.126 ns
     - +0.717 ns
     - slack
   * - Hold, both corners and modes
     - met
     - +0.072 ns
     - +0.072 ns
     - +0.079 ns
     - +0.080 ns
     - +0.062 ns
     - slack
   * - Port budgets at the chip's route loads
     - ADC 3.5, drain 4.35, result 3.9, ring 10 ns
     - met
     - met
     - met
     - met
     - met
     - sdc, slack
   * - Latency of the last tone
     - at most 16 cycles at six tones, 17 at eight, the same every shot
     - 15
     - 15
     - 17
     - 17
     - 15
     - bench
   * - Back-to-back 2-point shots
     - one every 16 cycles
     - 16
     - 16
     - 16
     - 16
     - 16
     - bench
   * - Banks dropped, ``drain_ready`` high
     - 0 at the fewest shots allowed, with unchanged settings
     - 0
     - 0
     - 0 at 2 shots
     - 0 at 2 shots
     - 0
     - bench
   * - Power on the workload
     - 31.1, 34.5, 37.2 and 27.4 mW
     - 26.86 mW
     - 29.24 mW
     - 32.94 mW
     - 35.31 mW
     - 25.94 mW
     - power, goals
   * - Static drop
     - the block's share, 0.5%
     - 0.096%
     - 0.105%
     - 0.090%
     - 0.088%
     - 0.116%
     - ir
   * - ``clk`` skew, slow corner
     - at most 0.20 ns, held by ``make clock-tree``
     - 0.157 ns
     - the same
     - 0.146 ns
     - 0.194 ns
     - 0.160 ns
     - ``make clock-tree``
   * - Spare cells
     - about 0.5 points, every register within 150 um
     - 42 halves, 136.4 um
     - the same
     - 50 halves, 135.2 um
     - 50 halves, 137.1 um
     - 40 halves, 133.0 um
     - ``make check``
   * - Broadcast and strobe fanout
     - at most 24 loads after routing
     - 24
     - the same
     - 15
     - 15
     - 15
     - ``make fanout``
   * - Cells placed, registers
     - about 32,000 (eight lanes 40,000, ``readout_short`` 31,500)
     - 31,698, 4,883
     - the same
     - 37,776, 5,791
     - 38,841, 5,791
     - 31,013, 4,861
     - placement
   * - Layers
     - signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2
     - met
     - met
     - met
     - met
     - met
     - routing, ``make check``
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean
     - clean
     - clean
     - clean
     - drc, lvs, antenna
   * - Line and branch coverage
     - 90%
     - 100%, 99.7%
     - 100%, 99.7%
     - 100%, 99.7%
     - 100%, 99.7%
     - 100%, 99.4%
     - coverage
   * - Mutants caught
     - 26 of 30 and 14 of 20; every mutant caught or shown to change no output
     - 30/30, 20/20
     - 30/30, 20/20
     - 29/30, 19/20
     - 29/30, 19/20
     - 29/30, 19/20
     - mutants, Status

Release notes of 1.0 to 1.9
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The README's release paragraphs as they stood at release 1.7, and those of releases 1.8 and 1.9 as they stood at
their own releases.

Release 1.9 is commit b346b86: release 1.8's four configurations unchanged, and ``readout8_130``. S16,
``make signoff THREADS=8`` from a fresh clone of that commit into an empty build folder, took 63 minutes and ended in
SIGNOFF PASS at all five configurations, with the project's own checks passed at every block. S16a to S16e,
``signoff run signoff/NAME.toml --release`` for each configuration on S16's build, ended in SIGNOFF PASS with nothing
open (runs/release-1.9.rst). The builds of the other four configurations equal S15's by SHA-256, apart from the
GDS files' date stamps. The commits after it add the release record and documents, and none changes the RTL,
testbench, constraints, flow or views. Its timing models were ``views/NAME_1.9_*.lib`` for ``readout`` (both grades),
``readout8``, ``readout8_130`` and ``readout_short``, with the spare lists ``views/*_spares.csv`` and the abstracts
``views/*.lef``; those of the four earlier configurations are release 1.8's under the new name.

Release 1.8 is commit c16bbb6: release 1.7's ``readout`` and ``readout8`` unchanged, and ``readout_short``. S15,
``make signoff THREADS=8`` from a fresh clone of that commit into an empty build folder, took 34 minutes and ended
in SIGNOFF PASS at ``readout``, ``readout130``, ``readout8`` and ``readout_short``, with the project's own checks
passed at every block. S15R, S15F, S15E and S15S, ``signoff run signoff/NAME.toml --release`` for the four
configurations on S15's build, ended in SIGNOFF PASS with nothing open (runs/release-1.8.rst). The builds of
``readout`` and ``readout8`` equal release 1.7's by SHA-256, apart from the GDS files' date stamps. The figures of
``readout_short``: 1,463,197 um2, setup +0.717 ns, hold +0.062 ns, 25.94 mW, 0.116% drop, 4,861 registers in
31,013 cells at 56.3%. Its timing models were ``views/readout_1.8_*.lib``, ``views/readout8_1.8_*.lib`` and
``views/readout_short_1.8_*.lib``, with the spare lists ``views/*_spares.csv`` and the abstracts ``views/*.lef``.

Release 1.7 is commit 1c11290: release 1.6's design in a new layout of both blocks, with the spare cells as
halves at twice the sites, the clock roots placed before the tree, the reset synchronizers' held nets, and the
testbench, assertions and proofs of this release. S14, ``make signoff THREADS=8`` from a fresh clone of that commit
into an empty build folder, took 59 minutes: it built both blocks, signed off ``readout`` at 115 MHz and 130 MHz
and ``readout8`` at 115 MHz (SIGNOFF PASS all three) and ran the project's own checks at both blocks, which passed.
S14R, S14F and S14E, the ``--release`` runs of the three levels on S14's build, ended in SIGNOFF PASS with nothing
open (runs/release-1.7.rst). The figures of ``readout``: 1,729,311.9 um2, setup +1.212 ns at 8.70 ns and +0.202 ns
at 7.69 ns, hold +0.072 ns, 26.86 mW at 115 MHz and 29.24 mW at 130 MHz, 0.096% and 0.105% drop, 4,883 registers
in 31,698 cells at 55.9%; of ``readout8``: 1,928,525.8 um2, setup +0.554 ns, hold +0.079 ns, 32.94 mW, 0.090% drop,
5,791 registers in 37,776 cells at 55.9%. DRC and LVS are clean at both, and each abstract is built equal to its
committed one. The timing models are ``views/readout_1.7_*.lib`` (both grades) and ``views/readout8_1.7_*.lib``,
with the spare lists ``views/readout_spares.csv`` and ``views/readout8_spares.csv``. The commits after it add the
release record and documents, and none changes the RTL, testbench, constraints, flow or views.

Release 1.6 is commit 5ac0e07: both blocks in their new outlines, with release 1.5's function and port timing,
new abstracts and pin lists, and their port frames. S13, ``make signoff THREADS=8`` from a fresh clone of that
commit into an empty build folder, took 68 minutes and ended in SIGNOFF PASS at all three levels, with the
project's own checks passed and S13R, S13F and S13E passing with nothing open (runs/release-1.6.rst). Its timing
models are ``views/readout_1.6_*.lib`` and ``views/readout8_1.6_*.lib`` at that commit.

Release 1.5 is commit 3aca45f: release 1.4's ``readout`` unchanged, and ``readout8``, the same RTL at eight tone lanes
in its own outline. S12, ``make signoff THREADS=8`` from a fresh clone of that commit into an empty build folder,
took 51.0 minutes: it built both blocks, signed off ``readout`` at 115 MHz and 130 MHz and ``readout8`` at 115 MHz
(SIGNOFF PASS all three) and ran the project's own checks at both blocks, which passed. S12R, S12F and S12E, the
``--release`` runs of the three levels on S12's build, ended in SIGNOFF PASS with nothing open
(runs/release-1.5.rst). The figures of ``readout8``: setup +0.479 ns and hold +0.096 ns at 8.70 ns, 34.16 mW on the
eight-tone workload, 0.096% drop, 5,884 registers in 39,698 cells at 56.4%, latency 17 cycles, DRC and LVS
clean, and the abstract built equal to ``views/readout8.lef``. Its timing models are ``views/readout8_1.5_*.lib``,
and its spare list ``views/readout8_spares.csv``. Those of ``readout`` are release 1.4's.

Release 1.4 is commit a85b50d, the clock gates of release 1.4 in a new layout for both grades. S10, ``make signoff
THREADS=8`` from a fresh clone of that commit into an empty build folder, took 41.6 minutes: it built the layout once,
signed it off at 115 MHz and at 130 MHz (SIGNOFF PASS both) and ran the project's own checks, which passed. S10R
and S10F, the ``--release`` runs of both grades on S10's build, ended in SIGNOFF PASS with nothing open
(runs/release-1.4.rst). Its figures: 28.26 mW at 115 MHz and 30.78 mW at 130 MHz, setup +1.060 ns at 8.70 ns and
+0.050 ns at 7.69 ns, hold +0.071 ns, 4,976 registers in 33,065 cells, 0.078% and 0.086% drop, DRC and LVS clean,
and the abstract built equal to ``views/readout.lef``. Its timing models are ``views/readout_1.4_*.lib`` for both
grades, and its spare list ``views/readout_spares.csv`` is new, with the spares in new places.

Release 1.3.1 is commit caf4e25, release 1.3's layout and views with the corrected testbench. S9, ``make signoff
THREADS=8`` from a fresh clone of that commit into an empty build folder, took 41.8 minutes: it built the layout
once, signed it off at 115 MHz and at 130 MHz (SIGNOFF PASS both) and ran the project's own checks, which passed.
S9R and S9F, the ``--release`` runs of both grades on S9's build, ended in SIGNOFF PASS with nothing open
(runs/release-1.3.1.rst). Its figures are release 1.3's: setup +1.085 ns at 8.70 ns and +0.075 ns at 7.69 ns,
hold +0.072 ns, 34.59 mW at 115 MHz and 38.35 mW at 130 MHz, 0.102% and 0.114% drop, DRC and LVS clean, and the
abstract built equal to ``views/readout.lef``. Its timing models are release 1.3's, ``views/readout_1.3_*.lib``, for
both grades. The commits after it up to ae834a5 add the GDS comparison (``make gds-compare``), the bad inputs of
the timed-write checks (``make bench-bad-input``) and the release record, and none of them changes the testbench,
RTL, constraints, flow or views.

Release 1.3 is commit ee0dbfd, one layout for both grades. S8, ``make signoff THREADS=8`` from a fresh clone of
that commit into an empty build folder, took 41.5 minutes: it built the layout once, signed it off at 115 MHz
(SIGNOFF PASS) and at 130 MHz (SIGNOFF OPEN, open only on the testbench's miss in Status), and ran the project's
own checks, which passed. S8R, ``signoff run signoff/readout.toml --release`` on S8's build, ended in SIGNOFF PASS
with nothing open. S8F, ``signoff run signoff/readout130.toml --release``, ended in SIGNOFF FAIL on the five open
items of ``tb/pending`` and nothing else, so the 130 MHz grade is not signed off (runs/release-1.3.rst). Its
figures: setup +1.085 ns at 8.70 ns and +0.075 ns at 7.69 ns, hold +0.072 ns, 4,976 registers in 33,124 cells,
34.59 mW at 115 MHz and 38.35 mW at 130 MHz, 0.102% and 0.114% drop, DRC and LVS clean, and the abstract built
equal to ``views/readout.lef``. Its timing models are ``views/readout_1.3_*.lib``, with the spare list
``views/readout_spares.csv`` and the abstract ``views/readout.lef`` that every release shares.

Release 1.2.1 is commit 81432f5, ECO 2 on release 1.2's routed database, signed off by S7, S7E and S7R
(runs/eco2.rst). Its figures: setup +0.810 ns and hold +0.078 ns, 4,976 registers in the same 32,723 cells, 0
cells added, removed, resized or moved and 50 nets rerouted, 34.70 mW and 0.119% drop, DRC and LVS clean, and
the abstract built equal to ``views/readout.lef``. Release 1.2 is commit 0c60e88, signed off by S6 and S6R
(runs/release-1.2.rst). Release 1.1 is commit 30fc92a, ECO 1 on release 1.0's routed database, signed off by
S5, S5E and S5R. Release 1.0 is commit 0dd88ae, signed off by S4 and S4R. Each is rebuilt from a clone of its
own commit into an empty build folder:

::

    git clone REPOSITORY readout-1.2.1 && cd readout-1.2.1 && git checkout 81432f5
    make signoff THREADS=8

At 81432f5, ``make signoff`` rebuilds release 1.2, signs it off, runs ECO 2 on its routed database and signs
release 1.2.1 off; ``make views`` and ``make eco-views`` write each release's views. At 0c60e88 it rebuilds and
signs off release 1.2 alone, at 30fc92a releases 1.0 and 1.1 (ECO 1 on 1.0's routed database), and at 0dd88ae
release 1.0 alone. Each release's timing models are committed at its commit: ``views/readout_1.2.1_*.lib`` at
81432f5, ``views/readout_1.2_*.lib`` at 0c60e88, ``views/readout_1.0_*.lib`` and ``views/readout_1.1_*.lib`` at
30fc92a, and ``views/readout_*.lib`` at 0dd88ae. S6 and S7 were such rebuilds of 0c60e88 and 81432f5, and S8 of ee0dbfd;
none of these commits changed since, and none was rebuilt for release 1.3.1 or 1.4. At ee0dbfd, ``make signoff`` rebuilds
release 1.3 and signs off its 115 MHz grade, with the 130 MHz grade open on its testbench's miss.
