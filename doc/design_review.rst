=====================
Rize-WF design review
=====================

The plan was reviewed before design work by working concrete cases through it
against the requirements. R1 to R10 came from the first reading and C1 to C4
from a second one. Each finding below held for the plan as it then stood,
and each fix is part of the current design.

.. |workload| replace:: ``test=workload``
.. |odd_length| replace:: ``test=odd_length``
.. |order_switch| replace:: ``test=order_switch``
.. |stalls| replace:: ``test=stalls``
.. |registers| replace:: ``test=registers``
.. |core_reset| replace:: ``test=core_reset``
.. |fabric_reset| replace:: ``test=fabric_reset``
.. |enable_toggle| replace:: ``test=enable_toggle``
.. |line_errors| replace:: ``test=line_errors``
.. |short_core_reset| replace:: ``test=short_core_reset``
.. |length_step| replace:: ``test=length_step``

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Fabric reset mid-line at N = 16 with all beams streaming. Only the
       fabric copy of ENABLE cleared, so the core kept taking input, and the
       reload waited for an idle core that only the reload could bring.
       AHB accesses were then held without end.
     - high
     - The fabric-reset level reaches clk_core and clears the core's ENABLE.
       No AHB access waits on the core, and pending bits with a background
       transfer engine replace the held write.
     - |fabric_reset|, also with ``res_ready`` low during the drain, and
       |enable_toggle|
   * - R2
     - A CTRL write in the first cycle after ``rst_fabric_n`` rose completed
       with OKAY while a synchronizer still held the slave in reset, and the
       value was lost.
     - high
     - ``rst_fabric_n`` is HRESETn, released synchronously by the system. It
       resets the fabric flops directly and is timed against clk_fabric.
     - |fabric_reset|, CTRL written in the first cycle and read back
   * - R3
     - At N = 15 a pair of samples across a pass boundary needed two words of
       one single-port macro in a cycle. The slot grew to 62 or 64 cycles
       against 60.
     - high
     - A gate's words are read once into a sample file, every pass reads
       the file, and each MAC has a separate coefficient select. E sums only
       samples below N, so the unused half of the last word does not count.
     - |odd_length|, N = 15 and 9 after lines at 16
   * - R4
     - At N = 8, E came from later passes on multipliers still busy with the
       previous gate, so the order 0 decision was ready at cycle 18 or later
       against 16.
     - high
     - E has separate squarers and is ready at about N + 4. A decision is
       due at the first residual write of its pass, and all four passes run
       whatever MAX_ORDER is.
     - |order_switch|, and the partition's decision assertion
   * - R5
     - ``rst_core_n`` held low for 100 us mid-traffic while software cleared
       ENABLE. The held write waited through the reset and the reload, and
       forever with clk_core stopped.
     - medium
     - Writes complete into the fabric register. The core-reset level holds
       the transfer engine, and its release marks all registers pending.
     - |core_reset|
   * - R6
     - One line and then no more input. The autocorrelation of gate 127
       waited for a following slot that never came, and 12 result beats were
       left behind.
     - high
     - The autocorrelation runs on its own counter, started by the last
       reconstruction pass.
     - every bench run, since each ends its input after a line and waits
       for all results, and the partition's latency assertion
   * - R7
     - NUM_MACS = 3 at N = 16 needs three samples a cycle from a read port
       that gives two, so a gate took about 54 cycles against 43.
     - medium
     - The MACs read the sample file, and at three MACs the reads start 8
       cycles ahead of the first issue instead of 4, so the slot is
       ceil(8N/3) cycles.
     - CI step ``macs3-rize_wf``: |workload| and |odd_length| elaborated
       at three MACs, slot 43 cycles at N = 16
   * - R8
     - With the sink always ready, results left in an order set by hop count
       and arbitration, and beams were told apart by side-band pins that the
       link does not have.
     - medium
     - Results leave gate by gate and beam 0 to 3, and beat 0 carries the
       blood flag, m and R0. Line acceptance is decided once at the top.
     - |stalls|, seeds 1 and 2
   * - R9
     - The die is 250 + 4 x 1,440 + 3 x 40 = 6,130 um wide, so the east edge
       of P3 is the die edge and its ``scan_out`` pins could not be reached.
     - high
     - The partition's scan pins are on its south edge at the west and east
       corners, and hops and chain returns run in the south band.
     - floorplan check (pin sides), scan shift simulation through all
       chains
   * - R10
     - With the top tree balanced at the partition clock pins, partition
       registers clocked 1.2 to 1.4 ns late at the slow corner. Hold on about
       300 boundary inputs took 17,600 to 22,100 um2 against a top budget of
       about 18,100 um2.
     - high
     - The top's clock is planned so that each partition clock pin leads
       the top's registers by the partition's insertion delay at both
       corners (Rize-WF specification, Hierarchy clock balance; F3 below).
       The skew left over is budgeted in the specification.
     - flat timing script on the routed block (run 013): +0.760 ns setup
       and +0.034 ns hold. The top's hold buffers take 1.35% of its cell
       area. The boundary skew is 0.171 ns slow and 0.091 ns fast, within
       the budgets (run 011 with the stock tree: 0.331 and 0.213 ns).
   * - C1
     - No partition port carried the commit or drop decision. With beam 3 in
       place of beam 2 in the last gate, the beams could hold different lines
       and the merge would hang.
     - high
     - A commit beat on the partition input link (``in_commit``). A partition
       processes only a committed line.
     - |line_errors|, beam 3 in place of beam 2 in gate 127
   * - C2
     - ENABLE could overtake pending configuration, and after a fabric reset
       under steady traffic the core could run on old settings indefinitely.
     - high
     - The ENABLE level sent to the core stays 0 while a register is pending
       or a transfer is in flight.
     - |fabric_reset|, |registers|, |enable_toggle|
   * - C3
     - After a core reset alone, the receiver could not tell which gate and
       beam a result belonged to.
     - medium
     - ``res_first`` marks beat 0 of gate 0, beam 0 of each line.
     - |core_reset|, with the receiver realigning on ``res_first``
   * - C4
     - A reset level from the other domain asserted asynchronously into
       running logic, so an engine could see it in one flop and miss it in
       another.
     - high
     - A capture flop set asynchronously by the source reset is followed by
       two destination-clock flops that the source reset does not touch.
       Only their output is used.
     - sign-off crossing check, four-state reset check, |core_reset|,
       |fabric_reset|

Three later changes to the architecture came from layout runs and from the
register block's own design. They are kept in the same form below. Together
with C1 to C4 they were read again in a second review of the RTL against the
plan, whose findings follow this table.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Top at global placement (run 004). The north band above P1
       overflowed by up to 6 tracks, with one distribution stage per
       partition in a single chain and 155 nets across the band.
     - high
     - One bus in each direction from the input register, beams 0 and 1 to
       the west and 2 and 3 to the east, and the merge chains mirrored in
       the south band.
     - |stalls|, |line_errors|, and the next top placement, not yet run
   * - L2
     - ``rst_core_n`` on the west edge. Its raw level had about 5.9 mm to go
       to ``u_beam3`` and missed the top's 4.0 ns share of the path.
     - high
     - The pin stands at the north centre beside ``clk_core``.
     - sign-off timing of the top, and |core_reset|
   * - L3
     - A zero-wait write of ENS_LEN. The range check needs ``ahb_hwdata``,
       which arrives in the data phase, too late for an ERROR that starts
       in the first data-phase cycle.
     - medium
     - An ENS_LEN write takes one wait state, then OKAY or the two-cycle
       ERROR.
     - |registers|

Second review
-------------

The second reading worked cases through the changes above (commit beat,
ENABLE held while pending, ``res_first``, reset levels, the direction buses,
the reset pin, the ENS_LEN wait state, the error toggles, the IDLE settling
and the grown outline) against the RTL. Nothing was simulated for it. Seven
changes held. These cases did not.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``res_first`` realigns the beat count but not the line. A core reset
       while line L leaves, L+1 is committed and L+2 is half received gives
       part of L, then ``res_first`` on L+3, which the receiver cannot tell
       from L+1. A line dropped for a marker error does the same.
     - medium
     - Not built, because the block cannot give it. The input link carries
       no line number, so a line count kept in the block would start again
       at every core reset and say nothing of the frame. The Rize-WF
       interface, Line identity, now states that ``res_first`` realigns the
       beat count only, and that the line is known to the scan sequence
       that drives the beamformer, with the lost-line events in STATUS and
       ERROR.
     - |core_reset| (realignment on ``res_first`` after a core reset),
       |line_errors| (after dropped and cut lines)
   * - S2
     - A core reset pulse of about 10 ns just before a clk_fabric edge, with
       a marker toggle at 1 and ERROR cleared. CORE_RESET is 1 for one
       fabric cycle, the event window opens one cycle too early, and the
       toggle's reset is seen as an event, so ERROR.MARKER is set with no
       error at the input.
     - medium
     - Events are ignored for three fabric cycles after CORE_RESET falls,
       counted by a counter that restarts while it is 1. In simulation the
       toggles' change arrived in the last ignored cycle of the old window,
       so ERROR stayed 0 but with no margin. The same run showed
       ``bf_ready`` at 1 for about four core cycles after the pulse, since
       the core left reset before the fabric dropped RUN. The core now takes
       RUN = 1 only once it has seen RUN = 0 after its own reset.
       Open weakness: this relies on the fabric's capture flop of the
       core-reset level seeing every pulse that resets core flops. It is an
       sg13g2_sdfrbpq_1, whose RESET_B needs a low pulse of 0.18 ns at an
       input slew of 19 ps and 0.85 ns at 0.52 ns (the kit's slow-corner
       Liberty, min_pulse_width). The core's reset synchronizers use the
       same cell, so only a slower edge at the capture flop than at them
       can let a pulse reset the core and not the capture flop; the core
       would then wait until ENABLE is next cleared and set.
     - |short_core_reset|
   * - S3
     - The specification claimed that the direction buses take 35 nets off
       every cut west of the input register. Between the stage above P1
       and P0 the cut is unchanged.
     - low
     - Text corrected in the Rize-WF specification, Distribution and merge.
     - none needed
   * - S4
     - Core logic can leave reset on the 3rd clk_core edge after
       ``rst_core_n`` rises, not only the 2nd.
     - low
     - Response times table of the Rize-WF interface corrected.
     - none needed

The signed-off two-MAC design of run 011 was then read again against the
requirements and the plan's revision after the first synthesis. F1 to F6
came from that reading.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - F1
     - NUM_MACS was 2, while the plan's rule takes the count nearest the
       size estimate: 28,600 cells a partition at one MAC against 38,100 at
       two and the estimate of 18,000. The workload bar of 0.995 samples a
       cycle misstated the requirements for one MAC.
     - high
     - NUM_MACS is 1, and the workload bar 0.495 (half a sample a cycle,
       less 1%). Other counts elaborate with the define WF_NUM_MACS. Slot,
       latency and rate at each count are in the Rize-WF specification,
       NUM_MACS.
     - |workload| at one MAC (0.5038 from the third line); CI steps
       ``macs2-rize_wf`` and ``macs3-rize_wf`` (rate 0.9999, the 90-cycle
       latency asserted at two MACs)
   * - F2
     - The routed partition filled 49.2% of its core against the
       specification's 52%, since the outline allowed 18% for the tree and
       repair and they took 6.7%.
     - medium
     - Outline derived again from the one-MAC synthesis with the growth of
       run 011: 1,620.00 x 1,398.60 um, 36.00 um channels, strip at 4.5:1.
     - utilization script, 52.5% (run 012), now judged within one point
   * - F3
     - The top's stock clock tree had 3.9 ns of latency and 0.5 ns of skew,
       and the boundary skew was 0.331 ns slow and 0.213 ns fast against
       0.2 and 0.1 ns.
     - high
     - Planned distribution: trunks in the north band to the partition pins
       and to regional taps, chains aimed at the partitions' insertion
       delay at both corners, a trim on the routed wires (Rize-WF
       specification, Hierarchy clock balance).
     - skew script on the routed block, now judged: 0.171 ns slow and
       0.091 ns fast, no functional pin over (run 013)
   * - F4
     - The partition's logic formed one dense mass, with empty rows west and
       under the SRAM column, and global routing ended 53 tracks over at
       the mouth of the south SRAM pin channel.
     - medium
     - Placement density 0.40 against 0.55, and pin channels of 24 rows
       against 20, since all of a pair's SRAM nets leave through the
       channel's west mouth.
     - global route of run 012, no overflow; partition picture
   * - F5
     - Case S1 was open.
     - medium
     - Settled as something the block cannot give (S1 above, and the
       Rize-WF interface, Line identity).
     - |core_reset|, |line_errors|
   * - F6
     - The top's layout did not synthesize the top again when the RTL
       changed; the bench's failure message printed ps labelled ns; the
       ENABLE fix's reliance on the capture flop was not listed with the
       pulse it needs.
     - low
     - The top's layout depends on its synthesized netlist; the message
       prints ns; S2 above lists the shortest pulse from the kit's Liberty.
     - make dependency; bench runs

The signed-off one-MAC design of runs 012 and 013 and its hand-off were then
read against the requirements before the release. G1 to G4 came from that
reading, and G5 from the density deck of release 1.0 (run 017).

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - G1
     - The delivered constraints sourced the sign-off command's port-budget
       procedure, which an integrator does not have.
     - medium
     - ``make handoff`` delivers stand-alone constraints for each mode and
       corner: the timer reads the committed constraints on the hand-off
       netlist and parasitics and writes the port budgets as numbers,
       every exception and reason kept (integration notes, Views).
     - timing read-back of the release hand-off (run 016: 24 of 24 slacks within 4.0 ps of sign-off, every port within 0.05 ps of the committed constraints);
       ``make handoff-test``: the committed constraints and another
       corner's file fail
   * - G2
     - The top's global route ended 528 tracks over capacity before
       detailed routing.
     - low
     - Cause found and recorded: the east half of the distribution and
       partition 2's pins share 800 um of the north band, whose Metal5
       supply stripes and via stacks take tracks. The tries that cut it
       broke the boundary skew, so the layout stays run 013's and the
       overflow is listed as open.
     - run 015 (congestion map, cut counts, probes, tries); detailed
       route and sign-off DRC of the release run (run 016)
   * - G3
     - The README opened with two layout pictures.
     - low
     - The partition's picture is in the integration notes, Floorplan,
       keep-outs and routing.
     - README
   * - G4
     - The kit's extra rules had not run to their end on the final top.
     - medium
     - ``make extra-drc`` on both levels' GDS of the release run, each
       deck's table naming the GDS it read by its sha256.
     - run 017: no extra-rule marker at either level on run 016's GDS; density markers listed as open
   * - G5
     - The kit's density deck found 26 markers in the partition and 100 in
       the block on release 1.0's GDS: Activ and Metal1 to Metal5 under
       their global minimum of 35%, and Metal1 to Metal4 under 25% in
       800 um windows.
     - high
     - Decap cells in 80% of every row gap before detailed routing, since
       the Activ fill rules leave ground for only 1.4% of the partition
       outside the cells; a metal fill by the project's rules along each
       layer's routing direction, kept 2 um from the clock tree's upper
       levels; TopMetal2 left to chip power, so TM2.c stays a listed miss.
     - run 019 (free ground, trials, fill bound); run 020: the density
       deck finds TM2.c alone at each level on the release 1.1 GDS

The full-rate derivative's plan (Rize-WF specification, Full-rate
derivative) was reviewed once more before its first full routing, against the
requirements and the derivative's locked limits alone. D1 to D12 came from
that reading. A trial layout of the partition had been routed before it, on
the first outline (run 021).

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The plan gave the cells' share of the core outside the macros at
       placement as 0.37, where its own table gives 0.33; at 0.37 the
       partition would stand at 52.2% before the tree.
     - medium
     - The share is 0.34 on the derived outline, from the trial's routed
       cells; the outline was derived again from them.
     - run 021, run 022: utilization 52.3%
   * - D2
     - The two-MAC partition's clock figures had no run behind them, and
       its register spread (0.22 ns and more) uses half the boundary skew
       budget before the top adds any.
     - medium
     - Figures taken from the routed partition. The spread was 0.38 ns, and
       the top's chains first aimed at the latest register and missed the
       budget on 186 pins; they now aim at the mean of the partition's
       boundary registers, which its views give. That left 4 pins over
       (run 023), so the partition now balances its boundary registers
       after its tree: 0.142 ns slow and 0.080 ns fast, no pin over.
     - run 022, run 023, run 024: boundary skew
   * - D3
     - Centring the ports on the near partitions' input pins was untested,
       and the pass stage toward partition 3 lands over partition 2's
       configuration pins, where release 1.1 overflowed.
     - medium
     - Judged at global route: with the ports at the die's centre the
       trial overflowed 185 tracks; with the ports, the centre stages and the
       input register's region moved, 4 tracks in the west end and none in
       the north band.
     - run 021, run 022
   * - D4
     - Static IR drop was not estimated for the taller partition at full
       rate.
     - medium
     - The plan gives the scaling; sign-off measures the drop with the
       workload's activity at both levels.
     - run 023: ir
   * - D5
     - Full rate leaves 82 cycles a line of overhead against the goal of
       0.99 samples a cycle, with no simulation cited.
     - medium
     - The locked bench's workload run at two MACs measures 0.9999.
     - |workload| at two MACs, run 023: goals
   * - D6
     - The result ports were centred on the input pins, so the merge's
       hop to partition 3's output pins reached 1.36 to 1.78 mm.
     - low
     - ``res_*`` and the merge's centre stages stand midway between the near
       partitions' output pins; no merge hop is over 0.87 mm.
     - run 022
   * - D7
     - The configuration broadcast and status chain were not derived again.
     - low
     - One stage a partition, hops of 1,728 um; the top's slack at global
       route and sign-off include them.
     - run 022, run 023: slack
   * - D8
     - The clock branches to partitions 0 and 3 were said to be equal;
       they differ by about 146 um.
     - low
     - Claim dropped. The chains absorb the difference.
     - run 023, run 024: boundary skew
   * - D9
     - The outline's ranges were off by a few um, and release 1.1's pitch
       fits with a 35.04 um channel.
     - low
     - Ranges corrected. The outline derived again from the trial uses
       release 1.1's pitch and that channel.
     - run 022
   * - D10
     - At run 011's growth the first outline stood 0.2 points over the
       utilization floor.
     - low
     - The trial routed to 51.3%; the outline derived from it gives 52.3%.
     - run 021, run 022
   * - D11
     - The specification's cell counts, grid text and logic column width
       disagreed.
     - low
     - Counts given with their synthesis; the derivative's grid and column
       stated in its own section.
     - specification
   * - D12
     - The moved ports and the taller die were not stated for integration.
     - low
     - Given in the README's derivative table and in the specification.
     - README

Spare cells and metal-only changes
----------------------------------

The plan for spare cells and metal-only changes in release 2.1 (Rize-WF
specification, Spare cells and metal-only changes) was read against the
derivative's limits and release 2.0's layout. E1 to E6 came from that reading.
Each fix is part of the plan as it now stands. The tests belong to the release
2.1 runs, on its layout and on a trial change made to it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Clock of a spare flop. A spare flop with its clock pin tied off has to
       be joined to a leaf net of the tree in metal. The leaf nets are built
       to the fanout limit of 8, so a leaf would have to move, with 20 ps of
       boundary skew left at the fast corner.
     - high
     - Each cluster has a clock gate for each of its clocks, a sink of the
       ungated tree from insertion, with its enable tied low and its test
       enable on ``scan_en``. The spare flops hang on its output. A change
       connects the gate's enable and the flops' data only, and touches no
       clock net.
     - sign-off clock checks of the trial, and boundary skew script on the
       trial layout (run 028: the partition trial at 0.116 ns slow and
       0.063 ns fast, as released; the top trial at the same figures, and
       again in run 030 on its new patch)
   * - E2
     - Antenna repair adding cells. The router's antenna repair of a change
       inserts a diode, which alters the base layers, and the change is no
       longer metal-only.
     - high
     - Four spare diodes in each cluster, placed unconnected. The ECO stage
       mends antenna faults by a change of layer or with those diodes, and
       fails rather than insert a cell.
     - sign-off of the trial, with the ``[frozen]`` check keeping
       ``base_layers``, and its antenna check (run 028: ``frozen`` and
       ``antenna`` passed at both levels, and at the top again in run 030; no
       change has needed a spare diode,
       so the repair with diodes is untested)
   * - E3
     - Full scan with used spares. A spare flop left off the chains is not
       covered by scan, and stitching it in once it is used changes the chain
       lengths.
     - medium
     - The spare flops are stitched into their clock's chains at insertion by
       the same location-ordered stitch, so the partition's chains hold 1,240
       flops each. They shift with the chain and hold in functional mode, and
       a change connects only their data.
     - scan shift simulation of release 2.1 and of the trial, with equal
       chain lengths (runs 028 and 029: every chain shifts its length on both
       trial netlists and on the release; run 030 on the top trial's new
       netlist)
   * - E4
     - Area budget without reserve. The routed partition stood at 52.4% in
       release 2.0 (run 026). Spending the whole 0.6 points under 53% on
       spares lets the growth of the tree and of repair push the partition
       over 53%.
     - medium
     - Spares with their ties and diodes take at most 0.4 points of the core
       (9,748 um2). The 19 planned clusters take 7,239.46 um2, 0.297 points.
     - utilization check on the routed release 2.1 partition, with the spare
       area stated (run 029: 52.7%, spares 0.2971 points)
   * - E5
     - Trial against the locked testbench. A trial that changes a compare
       alters result beats that the bench checks, and a new register field
       changes what is read from bits that are unused today.
     - medium
     - The trial leaves the released behaviour at reset and the reads of the
       existing bits as they are, so the locked testbench passes unchanged. A
       test beside it checks the new behaviour.
     - sign-off of the trial, which runs the locked testbench, and the test
       beside it, which fails on the released RTL and passes on the trial
       (run 027 for the test; run 028: the partition trial's sign-off passed
       its ``bench`` check, and the top trial's passed its ``bench`` check,
       as it did in run 030, where its sign-off passed)
   * - E6
     - Flops far from any cluster. With the clusters kept out of the SRAM pin
       channels, the read data registers there stand about 800 um from the
       nearest one.
     - medium
     - Two clusters in the middle rows of each pin channel, clear of the five
       rows along each pin edge, bring those registers within about 250 um.
       Every flop must be within 400 um of a complete cluster with flops of
       its clock.
     - spare distance check on the routed layouts, seen to fail once with
       a cluster removed (181 flops over without c00, run 027; run 029:
       364.35 um at worst in the partition and 347.49 um at the top)

Bench and flow runs
-------------------

The bench runs are selected by the plusargs shown, as listed for the top's
sign-off.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Content
   * - |workload|
     - three lines of all four beams at N = 16 and MAX_ORDER = 3, source
       always valid and sink always ready, measuring samples a cycle
   * - |odd_length|
     - two lines each at N = 16, 15 and 9
   * - |order_switch|
     - two lines each at N = 8 and 10 with m alternating between 4 and 0 by
       gate, then two at N = 8 with MAX_ORDER = 0
   * - |stalls| with ``+seed=1`` and ``+seed=2``
     - three lines at N = 8 with random ``res_ready`` phases, from full rate
       to a full stall, and ``bf_valid`` gaps
   * - |registers|
     - reset values, refused accesses, ENS_LEN range, field widths,
       pipelined write and read, configuration writes while enabled and
       while the core is busy, then a line at N = 11 with extreme values
   * - |core_reset|
     - core reset mid-line, AHB accesses during it and in the first cycle
       after it, and the receiver realigning on ``res_first``
   * - |fabric_reset|
     - fabric reset mid-line with CTRL written in the first cycle after it
       and read back, then a second one with ``res_ready`` held low during
       the drain
   * - |enable_toggle|
     - ENABLE cleared and set again mid-line at N = 10
   * - |line_errors|
     - a marker error mid-line, beam 3 in place of beam 2 in the last gate,
       stray samples outside a line, and a line cut short by a new line
       start
   * - |short_core_reset|
     - 40 core resets of 10 ns, started 0.5 ns apart over the clk_fabric
       period, each after a line start and a sample that raises MARKER and
       BEAM_ORDER, with ERROR read as 0 after each reload and ``bf_ready``
       held at 0 until the reload is over, then two lines at N = 8
   * - |length_step|
     - one line each at N = 8, 9, 15 and 16, each N one above the previous
       line's, so that the autocorrelation's read counter stands on the new
       last index when the first gate's order energies take its squarers

The flow runs that cover findings are these.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Run
     - Content
   * - scan shift simulation (``make scan-shift``)
     - a pattern shifted through every chain of the partition and the top
   * - floorplan check (``make wf_beam-check-floorplan``)
     - the placed partition held to its utilization, SRAM column and
       orientations, pin channels and keep-outs, pin sides, supply stripes,
       routing layers and scan flops
   * - flat timing (``make flat-timing``)
     - setup and hold across the hierarchy in both modes at the slow and fast
       corners, on the routed levels and on the top before its hold repair
       (run 011)
   * - four-state reset check (``make reset-check``)
     - no control output is unknown after reset, in the RTL and the netlists
