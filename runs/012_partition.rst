012 Partition at one MAC on its new outline
===========================================

The partition was built with one projection MAC (RTL commit bd68225) on an outline derived again
from its synthesis (Rize-WF specification, Partition outline): 1,620.00 x 1,398.60 um, core
1,610.40 x 1,383.48 um, supply pitch 72.00 um with a 36.00 um channel at the top. Synthesis
gave 28,277 cells (456,530 um2 of standard cells), 4,508 of them registers. The flow ran on
eight threads, netlist to GDS in about a minute.

Placement and the channel mouths
--------------------------------

Run 011's picture showed the logic in one dense mass at the centre, with empty rows along the
west edge and under the SRAM column, and its global route ended 53 tracks over at the mouth of
the south SRAM pin channel (run 006). At placement the cells fill about 0.32 of the core outside
the macros, and the target density of 0.55 let the placer pack them to that density and leave
the rest. The first trial took the target to 0.40: the cells then covered the whole logic area,
under the column too, and global routing read::

   Metal3   256292   69284   27.03%   2 / 0 / 69
   Metal5   556262   78813   14.17%   1 / 0 / 26
   Total   1306337  281685   21.56%   3 / 0 / 95
   Tightest area (835.2, 662.4) (864.0, 691.2) um: 88% of what detailed routing can fill

All 95 tracks were horizontal, in the first 60 um of the two pin channels from their west
mouths (around y = 650 to 720 um and 1,150 to 1,200 um). Every data, mask and address net of a
pair leaves its channel through that mouth, on Metal3 inside the channel and on Metal5 over the
macros, so the cut is set by the channel's height. With channels of 24 rows (90.72 um) in place
of 20 the same placement routed globally with no overflow::

   Total   1308140  281520   21.52%   0 / 0 / 0
   Tightest area (820.8, 691.2) (849.6, 720.0) um: 80% of what detailed routing can fill

Setup at global route was +1.288 ns at the slow corner, hold +0.234 and +0.085 ns.

Sign-off
--------

A first sign-off run of the routed partition failed two items, both at ``scan_en``::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
   fail hold/shift/fast_1p32V_m40C: -0.011444 ns (at least 0), scan_en to u_rst_sync.held$_DFF_PN0_/SCE

The flow's port buffering leaves out inputs under case analysis, and repair had split the
``scan_en`` port net so that one flop's scan enable met the port directly. The stage after the
tree now gives every input port whose loads are not one buffer a buffer of its own and keeps it
from repair (``scan_en``, ``scan_mode`` and the four ``scan_in``). The recorded run (flow of
commit 6f23f4c) then passed whole at six jobs in 21 minutes::

   SIGNOFF PASS wf_beam: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

=====================================  =======================  ======================
figure                                 run 012                  run 011 (two MACs)
=====================================  =======================  ======================
setup WNS, func slow (ns)              +1.425                   +0.790
hold WNS, worst corner and mode (ns)   +0.007 (removal, shift)  +0.046
hold WNS, func (ns)                    +0.079 (fast)            n/a
global route overflow before DR        0                        53
cells after synthesis                  28,273                   38,038
placed cells                           33,280                   43,499
standard-cell area (um2)               568,357                  669,855
utilization, cells and SRAMs           52.5%                    49.2%
static IR drop, VDD                    0.044%                   0.068%
power, workload (mW)                   16.1                     22.3
clock slew, typical (ps)               59.5                     67.7
port register skew, slow (ns)          0.104                    n/a
bench workload (samples a cycle)       0.5038 (third line)      0.9999
lines, branches covered                100%, 99.2%              100%, 99.2%
mutants caught, all and control        93.3%, 85%               90%, 95%
=====================================  =======================  ======================

The worst hold is the removal of ``u_rst_sync.held`` from ``rst_core_n`` in shift mode at the
fast corner, with the port's input delay of 0; at the top the raw reset reaches the pin through
the top's wires and buffers. The functional hold is +0.079 ns, into SRAM data pins.

With metal fill
---------------

The partition was then laid out again with metal fill by the flow platform's rules, TopMetal2 left
out (commit 6a8b9f5, run 014), and signed off again whole with ``--record``. Every recorded figure
came out the same, since extraction does not read the fill::

   SIGNOFF PASS wf_beam: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

That layout is the one the top of run 013 holds.
