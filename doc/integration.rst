=========================
Rize-WF integration notes
=========================

Rize-WF is one hard block, ``rize_wf``, that stands in a strip between the
beamformer to the north and the velocity estimator to the south. It holds four
copies of the hardened partition ``wf_beam`` and is placed in R0. Its ports and
their protocols are specified in the Rize-WF interface, Top-level ports, and
its timing plan in the Rize-WF specification, Timing budgets.

The figures here are from the release run of the frozen design, one
projection MAC per partition: run 020, release 1.1 at commit bcfceee, with
decap cells in the rows and the project's metal fill. The tables and the
paragraphs that introduce them are written by
``make handoff`` from the hand-off files and the sign-off reports, and each
names the run it comes from. The full-rate derivative, release 2.0, is
integrated as set out in its own section at the end, with tables of its own.

.. include:: generated/run_rize_wf.rst


Views
=====

``make handoff`` gathers the views of both levels from the last sign-off run
and builds nothing. Each view is then read back by the tool that takes it, and
the manifest of the hand-off lists every file with its sha256, the commit of the
checkout and whether it was clean, the sign-off run with its verdict, and the
result of each read-back.

.. list-table::
   :header-rows: 1
   :widths: 20 24 28 28

   * - View
     - Files, for each level
     - Taken from
     - Read back by
   * - GDS
     - ``LEVEL.gds``
     - the final layout, the file that sign-off judged
     - the layout viewer: top cell, outline, shapes outside it
   * - abstract
     - ``LEVEL.lef``
     - the router, from the final database
     - the router: every signal pin against the final DEF, supply pins,
       obstructions
   * - Liberty, slow, typical and fast
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - the router's timing model, one corner a session
     - the router: pins against the abstract, arcs by kind
   * - netlist
     - ``LEVEL.v``
     - sign-off's netlist of the final layout, without supplies or physical
       cells
     - the timer with the parasitics, the cell-list check, the scan chain
       trace
   * - netlist with supplies and physical cells
     - ``LEVEL.pg.v``
     - the router, from the final DEF
     - the cell-list check
   * - parasitics
     - ``LEVEL_CORNER.spef`` for the three corners
     - sign-off's extraction
     - the timer
   * - constraints, stand-alone
     - ``LEVEL_MODE_CORNER.sdc`` for both modes and the three corners
     - the committed constraints that sign-off read, with the port budgets
       resolved by the timer on the hand-off netlist and parasitics of the
       corner
     - the timer: every slack again, and the slack through every port
       against the committed constraints

The timer reads each level's netlist, the parasitics of a corner and the
delivered constraints of a mode and that corner with the corner's Liberty, and
the partition's Liberty view at the top. It must find the worst setup and hold
slack of every mode and corner within 5 ps of sign-off's, which is well above
the rounding of either program and well below the shift that parasitics of the
wrong corner give, and the worst setup and hold slack through every port within
5 ps of what the committed constraints give on the same views. It refuses
constraints that call a procedure of the sign-off command or leave a clock
ideal.

Notes for the chip's own timing:

* Sign-off and the read-back time the cells and SRAMs with the layout flow
  platform's copies of the kit's Liberty. The layout flow and the partition's
  Liberty views used the kit's reference copies, which differ in pin
  capacitance. The SRAM has no fast view at -40 C, and the one at -55 C is
  used.
* The parasitics of the slow and fast corners are the nominal extraction with
  its capacitance scaled by 1.12 and 0.88, which the capacitance unit in each
  file's header carries.
* The committed constraints set each port budget against the mean clock
  arrival at the block's registers through the sign-off command's port-budget
  procedure, which they read at run time. The delivered constraints stand
  alone: for each mode and corner the timer read the committed constraints on
  the hand-off netlist and parasitics, found the register nearest the mean
  clock arrival, and wrote the budgets as numbers moved by that register's
  arrival (table under Pins). Every exception and its reason is kept as the
  committed constraints give it, and each file propagates the clocks and sets
  on-chip variation itself. Use the file of the corner that is timed: the
  numbers differ by corner.
* The top's Liberty views were written from the layout flow's final database
  and its own extraction. They are read back for their pins and arcs, and
  their delays are not compared with sign-off.


Pins
====

All functional inputs go into flops and all functional outputs come from flops
(Rize-WF interface, Top-level ports). A budget is the delay that the chip may
take outside the block, counted from the mean clock arrival at the block's
registers, as set out in the Rize-WF specification, Timing budgets, Port paths.
Pins of one bus that share an edge, a layer and a budget are given as one row.

.. include:: generated/pins_rize_wf.rst


Clocks
======

``clk_core`` enters at the north centre and ``clk_fabric`` on the west edge,
each with the period of each mode given in the pin table. The two are
asynchronous, and every crossing between them is synchronized inside the block.
Frequencies and uncertainties are given in the Rize-WF specification, Clocks.

The top's tree drives each partition's clock pin early by the partition's own
insertion delay, so that the partition's registers line up with the top's
(Rize-WF specification, Hierarchy clock balance). The top's Liberty views carry
the insertion delay of the whole block as their minimum and maximum clock tree
path arcs, which the chip's tree builder balances against.

.. include:: generated/clocks_rize_wf.rst


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 15 25 35 25

   * - Reset
     - Asserted
     - Released
     - Timed as
   * - ``rst_core_n``
     - at any time, asynchronously
     - at any time. Each partition and each group of top stages has its own
       synchronizer, and the logic leaves reset on the second clk_core edge
       (third if a synchronizer flop goes metastable)
     - unclocked in func mode, with a bound inside the block from the pin to
       each partition's synchronizer (pin table). In shift mode an input of
       both clocks
   * - ``rst_fabric_n``
     - at any time, asynchronously
     - synchronously to clk_fabric by the system, as the AHB HRESETn
     - an input of clk_fabric in func mode, with a bound to the capture flop
       of its level in clk_core. In shift mode an input of both clocks

The synchronizers are bypassed while ``scan_mode`` is 1, so that scan controls
both resets from the pins. Each reset also reaches the other domain as a level.
The times from each reset to what is seen at the ports and registers are listed
in the Rize-WF interface, Response times, and the release of each in the
Rize-WF specification, Resets.


Scan
====

Every flop is a scan flop, and chains stay within one clock domain, so no
lockup latch is needed. Chains 0 to 3 run on clk_core. Each enters ``u_beam0``
from ``scan_in`` on the west edge, passes through the four partitions from
west to east, and takes a quarter of the top's core flops on its way back to
``scan_out`` on the west edge. Chain 4 holds the fabric flops. The order of the
top's flops follows their placement. The SRAMs are not scanned. The clock
gates' test enable is ``scan_en``.

In shift mode ``scan_mode`` is held at 1, both clocks run at the shift period
of the pin table, and ``scan_en`` is 1 while the chains shift. The shift mode's
constraints leave ``scan_en`` free, so a capture at the shift clock is timed as
well. No capture at speed is constrained. A shift through every chain of both
levels was simulated on the signed-off netlists of run 020.

.. include:: generated/scan_rize_wf.rst


Power
=====

The block has one supply domain, ``VDD`` and ``VSS``. The grid of each level
is set out in the Rize-WF specification, Power grid. Metal1 rails run in the
rows, Metal5 stripes along the bands and over the SRAMs, and TopMetal1 stripes
on the partitions' supply pitch, which are the block's supply pins. TopMetal2
is left to chip power, and chip power connects to the block with TopVia2 on
the TopMetal1 pin shapes. These are the stripes in both bands over the whole
width and the stripes that run the full height in the west end and in the
channels (table of supply pins under Pins). The Metal1 and Metal5 shapes on the
east edge are the ends of the bands' rails and stripes at the outline.

The block's budget for static drop is 2% per rail, of which 1.2% is given to
the partition and 0.8% to the top (Rize-WF specification, Power grid). The drop
in the chip's grid up to the TopMetal1 pins comes on top of it. Sign-off takes
every pin shape as an ideal source, so the figures below hold only where the
chip feeds every TopMetal1 pin shape of the block.

.. include:: generated/power_rize_wf.rst


Floorplan, keep-outs and routing
================================

The abstract closes every layer that the block routes on over its whole
outline, and its signal pins stand on the outline (pin table). Chip signals
therefore do not cross the block, and the only chip wiring over it is power on
TopMetal2. No signal pin stands on the east edge. Any shapes of the GDS beyond
the outline are given below, and the chip must keep them clear of its own.

Inside the block the partitions route on Metal1 to Metal5 and give those layers
up over their area, and the top routes along the bands on Metal2 to Metal5 and
up to TopMetal1. The channels between the partitions must stay within the
40 um that the outline was derived with (Rize-WF specification, Floorplan).
They belong to the block, carry its full-height supply stripes and take no chip
cells or wires.

.. include:: generated/floorplan_rize_wf.rst

.. figure:: figures/wf_beam_final.png
   :width: 60%
   :alt: Routed partition wf_beam

   The routed partition ``wf_beam`` of run 020, 1,620.00 x 1,398.60 um: the four SRAMs in a
   column on the east side, their pin channels, and the logic over the west edge and under the
   SRAM column. Its signal pins stand on the north and south edges, its TopMetal1 supply stripes
   run its full height.


Cell list
=========

Product qualification approves only a subset of the SG13G2 library, and the kit
itself is left untouched. A set-up script reads the installed Liberty at build
time and writes the approved list with the reason for each exclusion. The list
binds every cell in the block, and it binds any cell that the chip adds on the
block's ports.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - How the list is applied
   * - set-up
     - The excluded cells, the clock buffers and inverters of the tree builder,
       and the cells kept to data paths are written at build time from the
       kit's Liberty of every corner.
   * - synthesis
     - The excluded cells are marked as not to be used. The kit marks the
       clock gate cell so, but the RTL places it on purpose and the list
       approves it as a clock gate.
   * - layout
     - The excluded cells are the flow's ``DONT_USE_CELLS``, and the tree
       builder takes only the clock buffers of the list (``CTS_BUF_LIST``),
       which leave out buf_1 and inv_1. Hold is repaired with plain buffers,
       since delay cells are excluded.
   * - check
     - The cell-list check reads each level's final netlists and fails on any
       instance outside the list, or on a data-only cell in a clock tree. It
       passed on both levels in run 020 and on the hand-off netlists.

.. include:: generated/cell_list.rst


SRAMs
=====

Each partition holds four single-port 512 x 64 SRAMs with bit mask
(``RM_IHPSG13_1P_512x64_c2_bm_bist``), sixteen in the block. The RTL ties off
each macro's BIST port: ``A_BIST_EN`` and ``A_BIST_CLK`` are 0, and so are the
BIST enables, address, data and mask. ``A_DLY`` is tied high for the long
internal delay that the datasheet asks for.

This leaves the memories to the chip's test. They are not in the scan chains,
and their BIST port cannot be reached from outside the block. A chip memory
test must therefore run through the data path, from the beamformer input to the
result output, unless a later RTL change brings the BIST ports out.


Open items
==========

Each item names the run in which it was last measured.

* The kit's density deck finds TM2.c alone at both levels (run 020, on the
  release GDS): the block adds no TopMetal2, which the specification reserves
  for chip power, so the chip's grid and fill must bring TopMetal2 over the
  block's area to 25%. Every other density rule is met, and the kit's extra
  rules found no marker in the partition or in the whole block (run 020).
* The metal fill is floating and sign-off does not extract it. Taken as
  grounded metal it leaves every slack of both levels positive (run 020, fill
  bound); a chip extraction that reads fill sees it.
* The top's global route ends 746 tracks over capacity before detailed
  routing, in the north band over partition 2's pins (runs 015 and 020).
  Detailed routing clears it, and sign-off's DRC is clean (run 020); it does
  not reach the chip.
* The ENABLE fix relies on the fabric's capture flop of the core-reset level
  seeing every ``rst_core_n`` pulse that resets core flops: keep core reset
  pulses well above the flop's minimum pulse width of 0.18 to 0.85 ns at the
  slow corner (Rize-WF design review, S2).
* In shift mode the resets are to be held steady while the chains shift; the
  capture flop of the core-reset level has no removal check against
  ``rst_core_n`` in that mode, as in the functional one.
* After a core reset or a dropped line the result link realigns on
  ``res_first`` but carries no line number, since the input link carries
  none (Rize-WF interface, Line identity).


Full-rate derivative (releases 2.0 and 2.1)
===========================================

Release 2.0 builds the frozen RTL of release 1.1 with two projection MACs a
partition, so that the block takes one sample a cycle from the beamformer in
steady state instead of half a sample (Rize-WF specification, Full-rate
derivative). It is the same hard block, ``rize_wf`` with four copies of
``wf_beam``, placed in R0. Its ports, their protocols and budgets, the clocks
and modes, the resets, the scan scheme, the supply nets, the routing layers
and the cell list are those of release 1.1, and the sections above hold for it
except where this section says otherwise. Its sign-off levels are named
``wf_beam_fr`` and ``rize_wf_fr``, while the modules and files keep the names
``wf_beam`` and ``rize_wf``.

``make VARIANT=fr handoff HANDOFF_RUN=NNN`` gathers the same views of both
levels from the derivative's sign-off runs, reads each back as for release 1.1
and writes the manifest, all in ``build/fr/handoff``. It then writes the
tables below, which are kept apart from release 1.1's, and each names the run
it comes from.

.. include:: generated/fr/run_rize_wf.rst

What changes for the chip
-------------------------

* The outline grows from 6,838.08 x 1,519.56 um to 7,127.04 x 1,583.82 um
  (11.29 mm2), and each partition from 1,620.00 x 1,398.60 um to
  1,692.96 x 1,462.86 um with channels of 35.04 um. The strip that holds the
  block must grow to match.
* The beamformer ports, ``clk_core`` and ``rst_core_n`` no longer stand at
  the centre of the north edge, as the Rize-WF interface describes for
  release 1.1. They are placed as one group about x = 3,211.20 um, midway
  between the input pins of partitions 1 and 2, which is 352 um west of the
  die's centre. The result ports stand about x = 3,681.60 um on the south
  edge, midway between the output pins of partitions 1 and 2 and 118 um east
  of the centre. The beamformer and the velocity estimator must route their
  links to these positions (pin table below).
* In steady state the block accepts one sample a cycle (0.9999 in the
  workload test), where release 1.1 accepted half a sample, so the beamformer
  can send lines back to back. ``bf_ready`` still falls when results back up.
* The partition's clock tree and the top's tree that balances it are new, so
  the insertion delay of the block at each corner differs from release 1.1's
  (clock table below). The chip's tree builder must take it from the
  derivative's own Liberty views.
* The supply stripes keep release 1.1's pitch of 72.00 um and their phase
  within each partition, but they move with the outline (supply table under
  Pins). TopMetal2 is still left to chip power, and the chip's fill must bring
  it to the kit's minimum (Density below).
* The AHB-Lite pins, ``clk_fabric``, ``rst_fabric_n`` and the scan pins stay
  on the west edge, and no signal pin stands on the east edge.

Pins
----

The budgets are those of release 1.1. Note that the pin positions below are
the derivative's, and differ from those of the release 1.1 table.

.. include:: generated/fr/pins_rize_wf.rst

Clocks and boundary timing
--------------------------

The block's insertion delay, measured as for release 1.1, and the slack that
the block leaves at its ports at each mode and corner follow. A port slack is
the block's margin where the chip takes exactly the budget of the pin table
outside it.

.. include:: generated/fr/clocks_rize_wf.rst

.. include:: generated/fr/boundary_rize_wf.rst

Power
-----

The grid follows release 1.1's plan, and the static drop budget of 2% per rail
is shared as before. Sign-off again takes every TopMetal1 pin shape as an
ideal source, so the figures hold only where the chip feeds every one of
them.

.. include:: generated/fr/power_rize_wf.rst

Floorplan and keep-outs
-----------------------

As in release 1.1, the abstract closes every layer up to TopMetal1 over the
whole outline, chip signals do not cross the block, and the only chip wiring
over it is power on TopMetal2. The channels belong to the block and take no
chip cells or wires.

.. include:: generated/fr/floorplan_rize_wf.rst

Density and chip fill
---------------------

The kit's density rules are checked outside sign-off, with the kit's density
deck on the GDS of each level (``make VARIANT=fr EXTRA_DRC_DECKS=density
extra-drc``). The tables are written only from a deck run whose report
carries the sum of the delivered GDS. The block adds no TopMetal2, which the
specification reserves for chip power, so the chip's grid and fill must bring
TopMetal2 over the block's area to the kit's global minimum. Every other layer
must reach its minimum from the block's own shapes and fill.

.. include:: generated/fr/density_rize_wf.rst

Scan and cell list
------------------

The chains follow release 1.1's order: four chains on clk_core through the
four partitions and the top's core flops, and one chain of fabric flops.
Each partition chain is longer by the second MAC's flops.

.. include:: generated/fr/scan_rize_wf.rst

.. include:: generated/fr/cell_list.rst

Spare cells and metal-only changes
----------------------------------

From release 2.1 both levels carry spare clusters for late functional fixes
in metal (Rize-WF specification, Spare cells and metal-only changes). A
cluster holds two-input NAND, NOR, AND, OR, XOR and XNOR gates, AOI21 and
OAI21, two multiplexers, inverters, a buffer, four antenna diodes, one tie
pair, and two scan flops with asynchronous reset and one clock gate for each
clock of the cluster. Every flop of each level lies within 400 um of a
complete cluster of its clock. The spares add no port, and the spare flops
sit in the existing chains, so the chain lengths below include them.

The inputs of the spare gates are tied through the cluster's tie pair, their
outputs are open, and the diodes are unconnected. Each clock gate is a sink of
its clock's ungated tree with its enable tied low and its test enable on
``scan_en``, so the spare flops shift with their chains and hold their state
in functional mode. The chip must keep the block's cells as delivered. A
chip-level repair or fill step that removes unconnected cells or ties must
leave the ``spare_*`` instances and the ``spare_*_hi`` and ``spare_*_lo`` nets
alone.

A metal-only change is made on the block's routed database by the ECO stage
of the block's flow (``make VARIANT=fr eco-LEVEL ECO_PATCH=FILE``). The
changed RTL is synthesized again, the fan-in of each changed register is
mapped onto spares of the nearest cluster that holds it, leaving out the
spares whose pins are covered by other nets' wires (``eco/LEVEL.blocked``),
and the stage
reconnects those spares, routes only the touched nets again, mends antennas
by a layer change or the cluster's diodes, and redraws the metal fill. It
adds, moves, removes or resizes no cell. The change keeps the base layers
(every layer below Metal1, Cont included), the cells and their places, the
pins and the outline, and the sign-off command's ``[frozen]`` check judges it
against the released layout. A used spare flop connects only its data and its
gate's enable, so no clock net changes, full scan holds and the chain lengths
stay. The block's views change with the change, so the chip takes the new
netlist, parasitics, Liberty views and GDS of the changed release; its
abstract and pins do not change.

The tables below list each cluster by its centre and instance names, from
the layout of the hand-off run. An instance name that the hand-off netlist
lacks stops the table's generator.

.. include:: generated/fr/spares_wf_beam.rst

.. include:: generated/fr/spares_rize_wf.rst

Open items of the derivative
----------------------------

* The partition's global route ends one track over capacity on each of 7
  gcell edges, at the sample-pair multiplexers (run 025). Detailed routing
  clears it and sign-off's DRC is clean, so it does not reach the chip. The
  top's global route ends without overflow.
* TopMetal2 is left to the chip, as for release 1.1 (Density and chip fill).
* The metal fill is floating and sign-off does not extract it. Taken as
  grounded metal it leaves every slack of both levels positive, worst
  +0.094 ns, and the boundary skew at 0.155 ns slow and 0.086 ns fast
  (run 026, fill bound).
