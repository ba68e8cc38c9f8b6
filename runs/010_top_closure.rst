010 Closing the routed top
==========================

The top was rebuilt from the netlist with a reset synchronizer for each region (commit fbe3227)
and the partition of run 006 rebuilt with its chains stitched, which signed off again
unchanged in its figures. The first layout of this RTL was far worse than run 008.

First layout
------------

Global routing ended 9,957 tracks over capacity, and detailed routing stopped at 1,082
violations. Of the overflow, 7,327 tracks lay over the partitions, where there is no capacity,
on 37 nets drawn straight from one band to the other. After placement 13 nets joined the two
bands, all through the channel buffers; after the tree and its repair there were 79. Repair had
removed 934 buffers and joined their loads to the nets upstream, among them the channel
buffers and the buffer trees of the scan enable and other long nets.

With those buffers kept from repair, the layout routed with 1,135 tracks over at global routing
and no violations after detailed routing, and sign-off's timing still failed::

   fail setup/func/slow_1p08V_125C: -0.93195 ns, u_merge.u_east_centre.out_valid$_DFFE_PP0P_/Q
        to u_merge.u_east_centre.out_data[31]$_DFFE_PP0P_/D; 47 of 6085 endpoints miss
   fail slew/func/typ_1p20V_25C: 211.25 ps (at most 150), u_merge.u_output.out_data[3]$_DFFE_PP0P_/CLK

The leaf clock buffers of the output register stood at x = 3,221 to 3,262 um, 300 to 600 um west
of their flops, and the failing path ran between x = 3,161 and 4,735 um through repair buffers
for a stage that lies within 270 um. The stage regions were still in place. The legalizer keeps
every cell that is not a member out of a region, and the regions of the centre stages and the
output register lie side by side from 3,263 to 4,333 um in the north band and from 3,269 to
4,110 um in the south band, so every clock, repair and hold buffer there was pushed outside.

Fixes
-----

- The stage regions are removed once global placement has been refined with them.
- The channel, tree and port buffers are kept from repair.
- Repair keeps 0.3 ns of setup in hand, since the routed wires read up to 1.1 ns worse than the
  estimate on the control nets of the band centre.
- Each input port whose loads are not one buffer gets a buffer of its own after the stitch,
  which covers the scan inputs.
- The core chains enter P0 from the scan inputs and take the top's flops after P3. The RTL makes
  the links between partitions, so equivalence no longer differs at the partitions' scan inputs.
- The crossings entries name the partitions' reset pins, and the fabric reset's one crossing
  into clk_core apart from its direct loads in clk_fabric.

Figures
-------

Slack is sign-off's, from ``--only slack,electrical,clocks,crossings,equiv,rtl`` on each final
DEF; the last column is that of the same checks in the whole run.

=====================================  ===================  ===================  ===================
                                       run 009              first layout         this run
=====================================  ===================  ===================  ===================
global route overflow (tracks)         1,102                9,957                582
router violations                      0                    1,082, stopped       0
setup WNS, func slow (ns)              -0.365               -0.932               +0.364
recovery, func slow                    -0.831 ns            pass                 pass
hold WNS, worst corner and mode (ns)   -0.006               +0.013               +0.047
clock slew, typical (ps)               164.6                211.3                69.4
hold buffers, share of cell area       909, 2.35%           1,404, 3.43%         1,528, 3.76%
crossings, equiv, rtl                  fail                 fail                 pass
=====================================  ===================  ===================  ===================

The clock reaches the top's registers at 3.66 ns on average at the slow corner, with 0.54 ns of
skew, and the port registers lie within 0.28 ns of the mean. The whole top ran in 1 minute 21
seconds from the netlist to GDS at eight threads.

Frozen RTL and the repair on routed wires
-----------------------------------------

The last RTL change (the core's ENABLE after a short core reset, commit b919609) gave 11,391 cells
at synthesis and a layout that routed clean, with sign-off's slack, clocks, crossings and
equivalence passing, but the electrical check failed::

   fail slew/func/slow_1p08V_125C: 3 pins over; worst load_slew32347/A 4.355 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_cfg_xfer.status_chain[2]$_DFF_PP0_/Q 672 fF

The net of ``u_cfg_xfer.status_chain[2]`` joins three pins within 650 um in the north band beside
P2's pins, and the router had taken it over 6,037 um. A stage after detailed routing now extracts
the routed design, repairs it where anything misses, and routes the nets that changed again::

   route eco, routed: 3 slew, 1 capacitance, 0 fanout misses, setup 0.511 ns, hold 0.047 ns
   route eco: 13 nets routed again
   route eco, after the eco: 0 slew, 0 capacitance, 0 fanout misses, setup 0.514 ns, hold 0.053 ns

Sign-off's slack, electrical, clocks, crossings, equivalence, rtl and structure checks then passed,
with setup +0.475 ns and hold +0.062 ns. The whole sign-off of both levels on this layout is run 011.

A whole sign-off of the layout before the frozen RTL (commit f7ca2ff) passed 27 checks and failed
four. LVS stopped and levels failed because the partition's GDS had been merged again, with new
dates inside, after the partition's own sign-off, so no run had judged that file. DRC then checked
the partition flat as well and found Metal1 pin shapes off the 5 nm grid inside the SRAMs::

   fail rule/metal1_pin_Offgrid: 16384 of '3.1 metal1_pin_Offgrid: ...' at (7262.09, 1398.18) in rize_wf

The first marker lies inside SRAM 0 of P3. The record check failed for want of a recorded run. The
final GDS of each level is now replaced only when its layout changes, so a signed-off GDS keeps
its checksum. DRC and LVS of the layouts in this record were not run apart from that whole run;
run 011 covers the final one.
