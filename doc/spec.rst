=====================
Rize-WF specification
=====================

Rize-WF is the tissue Doppler wall filter of the receive path. It takes four
interleaved beams of complex samples from the beamformer, removes the
stationary and slowly moving clutter of each range gate with a per-gate
polynomial regression, and sends the lag-zero and lag-one autocorrelation of
the residual to the velocity estimator. It is built on IHP SG13G2 under the
yield-approved cell list and runs at 120 MHz.

For each gate we project the ensemble of N pulses (N = 8 to 16) onto
orthonormal polynomial bases of order 0 to 3. The lowest orders whose energy is
a large enough share of the ensemble energy are subtracted, so that
reverberation and probe drift go and myocardial motion stays. The residual is
autocorrelated at lags zero and one. A gate whose amplitude or residual power
is below its programmed threshold is flagged as blood and its results are sent
as zero.

The ports, registers and link protocols are specified in the Rize-WF
interface. This document covers the architecture, the arithmetic, and the
physical and timing plan.


Structure
=========

The design has two levels. The partition ``wf_beam`` holds everything that
belongs to one beam. It is hardened once and placed four times, as ``u_beam0``
to ``u_beam3`` from west to east. The top ``rize_wf`` holds the AHB-Lite
register block, the beam distribution, the configuration broadcast and the
result merge. The top has no SRAMs, and its FIFOs and skid registers are
flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Level
     - Module
     - Contents
   * - partition
     - ``wf_beam``
     - partition top and port registers
   * - partition
     - ``wf_ens_buf``
     - write addressing (corner turn), ping-pong control, four SRAMs, read
       data registers
   * - partition
     - ``wf_gate_seq``
     - slot sequencer, buffer read addressing, pass control
   * - partition
     - ``wf_proj``
     - sample file, projection MACs, coefficient selects, energy squarers
   * - partition
     - ``wf_order_sel``
     - order energies, ratio compare, order count m
   * - partition
     - ``wf_recon``
     - residual file and reconstruction passes
   * - partition
     - ``wf_autocorr``
     - R0 and R1, blood flag, scaling and saturation, result register
   * - partition
     - ``wf_cfg_regs``
     - partition copy of the configuration and the 64-entry basis table
   * - top
     - ``rize_wf``
     - top, port registers, partition instances
   * - top
     - ``wf_ahb_regs``
     - AHB-Lite slave and register file (clk_fabric)
   * - top
     - ``wf_cfg_xfer``
     - pending bits, transfer engine, reset levels across domains, broadcast
       source
   * - top
     - ``wf_dist``
     - input register, marker and beam-order check, line acceptance, beam
       demultiplexer, distribution pipeline
   * - top
     - ``wf_merge``
     - merge chain in fixed beam order, output register
   * - common
     - ``wf_pipe_reg``, ``wf_sync2``, ``wf_rst_sync``, ``wf_rst_level``,
       ``wf_clk_gate``, ``wf_sram_512x64``
     - skid register, two-flop synchronizer, reset synchronizer with scan
       bypass, reset level across domains, clock gate, SRAM wrapper

Sizes and widths that more than one unit uses are declared once in the
package ``wf_pkg``.


Data flow and schedule
======================

Input and line acceptance
-------------------------

Samples arrive in pulse order. For each pulse the beamformer sends gates 0 to
127, and each gate carries beams 0 to 3 back to back. A line is N pulses of
128 gates of four beams, that is 512N samples.

The distribution checks the markers and the beam order of each sample
against the position it expects, and forwards the samples of beam b to
partition b. When the last sample of a line has been checked, each partition
gets a commit beat on its input link. A partition processes a line only after
its commit. A line with a marker or beam-order error gets no commit in any
partition and is overwritten by the next one, so the four partitions always
hold the same lines and the merge never waits on a beam that dropped one.
The acceptance rules as seen at the ports are given in the Rize-WF interface,
Beamformer input.

Ensemble buffer
---------------

Each partition writes its samples into the fill half of its ensemble buffer,
addressed so that the pulses of one gate sit together (the corner turn). A
sample is ``{I[15:0], Q[15:0]}``, and a 64-bit word holds two pulses of one
gate, ``{sample[2w+1], sample[2w]}`` for word w = p >> 1. A sample is written
into its half of the word under the bit mask (bits 31:0 for even p, bits
63:32 for odd p).

A half holds 128 gates of 8 words, which fills two 512x64 macros. Half h is
macro 2h for gates 0 to 63 and macro 2h+1 for gates 64 to 127, and the address
inside a macro is ``{g[5:0], w[2:0]}``. The fill half and the process half are
different macros, so a read and a write can share a cycle but not a macro.

A read address is registered on edge k and the macro takes it on edge k+1.
DOUT follows about 6.5 ns later and goes into the read data register on edge
k+2.

A line start resets the fill pointer to pulse 0, gate 0, and samples are
written in arrival order. The commit marks the fill half complete. The halves
swap once the processing side has read all gates of the previous line, and
the partition holds ``in_ready`` low from the commit to the swap. The last
gate of a line is held in the sample file, so the swap does not wait for its
processing.

Slot schedule
-------------

With NUM_MACS = 2 a partition processes one gate in a fixed slot of 4N
cycles (64 at N = 16). A MAC is a complex-by-real multiply-accumulate, two
18x16 multipliers and two 36-bit accumulators, whose accumulate is a
one-cycle loop.

* The gate's ceil(N/2) words are read once at the start of the slot. They go
  straight into the MACs and into a sample register file of 16 complex
  samples. Later passes read the file, so samples pair freely across a pass
  boundary. At odd N the pair at the end of pass 0 is the last sample from the
  macro and sample 0 from the file. Each MAC has its own coefficient select.
* Projection issues the 4N (order, sample) products of orders 0 to 3 two a
  cycle, order by order. p_k is the sum of the two accumulators. All four
  passes run whatever MAX_ORDER is, so the schedule does not depend on it.
* The ensemble energy E has a separate pair of squarers on the sample file,
  one sample a cycle. Unused halves of the last word are masked at odd N.
* The order energies and the ratio compare use the autocorrelation
  multipliers once the previous gate has finished with them.
* Reconstruction loads the residual file from the sample file at cycle 2N.
  Pass k subtracts p_k times the basis of order k, two samples a cycle, and
  the write is suppressed unless k < m. The slot has no bubble.
* The autocorrelation streams R0 and R1 from the residual file at one sample
  a cycle on its own counter, started by the last reconstruction pass. It
  overlaps the next gate's projection, and the last gate of a line finishes
  without a following slot.

The schedule at N = 16, counted from the gate's first buffer read, is shown
below. The cycle numbers are approximate, and the partition asserts only the
two bounds that follow the table.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Event
     - Cycle
     - In terms of N
   * - first read address registered
     - 0
     - 0
   * - first word in the read data register
     - 2
     - 2
   * - autocorrelation multipliers free for the order energies
     - 18
     - N + 2
   * - E ready
     - 20
     - N + 4
   * - order 0 decision ready
     - 24
     - N + 8
   * - first residual write of pass k
     - 35 + 8k
     - 2N + kN/2 + 3
   * - autocorrelation starts (last reconstruction pass)
     - about 59
     - about 3.5N + 3
   * - result register written
     - about 85
     -

The decision for order k must be valid at the first residual write of pass
k, and the partition checks this with an assertion. For order 0 the margin is
about N - 5 cycles, 3 cycles at N = 8.

The latency from a gate's first buffer read to its result register must be at
most 90 cycles at N = 16 and NUM_MACS = 2, against about 85 by the schedule
above. Shorter ensembles have shorter latency, so the partition asserts the
90-cycle bound for all N.

Throughput
----------

At one sample a cycle on the input link a line fills in 512N cycles, and its
processing takes 128 slots of 4N cycles, also 512N. The input link therefore
sustains one sample a cycle for N from 8 to 16. The only loss is a few
cycles at the start of each line. The workload run counts accepted samples
over the cycles from the first to the last accepted sample, and must measure
at least 0.995 samples a cycle. At N = 8 (4,096 cycles a line) this allows 20
lost cycles per line.

When results cannot leave a partition (``out_ready`` low), the slot sequencer
stalls before a result would be lost. The fill side then stops at the next
commit, and the input link slows through ``in_ready`` and ``bf_ready``.

NUM_MACS
--------

NUM_MACS is the number of projection MACs per partition and the parameter
that moves the size most. It is declared once in ``wf_pkg`` and never
overridden at an instance. It is planned at 2. After the first synthesis it
may be set to 1 or 3, whichever comes nearest 18,000 cells per partition.
The figures of that synthesis are recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - NUM_MACS
     - Slot at N = 16
     - Input rate (samples a cycle)
   * - 1
     - 128 cycles (8N)
     - 0.5
   * - 2
     - 64 cycles (4N)
     - 1
   * - 3
     - about 43 cycles
     - 1, set by the input link

With three MACs the first pass is bound by the read port, which returns two
samples a cycle. The third MAC then runs ahead into order 1 from the sample
file. The 90-cycle latency bound is stated for two MACs only.


Arithmetic
==========

The partition computes the following for each gate, and the reference model
computes the same. Results must match bit for bit. Here x[n] = (xi, xq) is the
16-bit signed sample of pulse n, n = 0 to N-1, and c_k[n] = BASIS[16k + n] is
a 16-bit signed coefficient in Q1.15. The operator ``>>>`` is an arithmetic
shift (floor). Each formula applies to the I and Q components separately
unless it combines them.

#. Projection, exact. ``P_k = sum_n x[n] * c_k[n]``. Each product is at most
   2^30 in magnitude, because ``|x| <= 2^15`` and ``|c| <= 1`` (2^15 as an
   integer), and there are at most 16 terms. So ``|P_k| <= 2^34 < 2^35``, and
   P_k is held in 36 bits signed, as is each MAC's accumulator.
#. Rounded projection. ``p_k = sat18((P_k + 2^14) >>> 15)``, where sat18
   clamps to [-2^17, 2^17 - 1]. For a unit-norm basis p_k is at most the
   norm of the ensemble, 4 x 2^15 = 2^17, so the clamp binds only at full
   scale or for a table that is not normalized.
#. Ensemble energy, exact. ``E = sum_{n<N} (xi^2 + xq^2)``, 36 bits unsigned
   (at most 32 x 2^30 = 2^35).
#. Order energy. ``q_k = pi_k^2 + pq_k^2``, 36 bits unsigned (at most
   2 x 2^34).
#. Order decision. ``keep_k = (q_k * 65536) >= (RATIO * E)``, an exact
   compare on 52 bits (q_k x 2^16 <= 2^51, and RATIO < 2^16 with E <= 2^35).
   The order count m is the number of orders k = 0, 1, ... for which keep_0
   to keep_k are all true. It stops at the first order that fails, and at
   MAX_ORDER + 1, so m is 0 to 4.
#. Reconstruction. ``t_k[n] = (p_k * c_k[n] + 2^14) >>> 15`` (18-bit by 16-bit
   product) and ``r[n] = x[n] - sum_{k<m} t_k[n]``, reduced to 20-bit two's
   complement. Each t_k is at most 2^17 in magnitude. For an orthonormal
   table the sum over k is a projection of x and stays within about 2^17, so
   r stays within about 2^15 + 2^17, far inside the 20-bit range. Wrapping is
   defined only so that the model and the design agree for any table
   contents.
#. Autocorrelation input. ``s[n] = sat16(r[n])``, clamped to
   [-32768, 32767].
#. Autocorrelation. ``R0 = sum_{n<N} (si^2 + sq^2)``, 36 bits unsigned.
   ``R1 = sum_{n=0}^{N-2} s[n+1] * conj(s[n])``, with
   ``R1re = sum (si[n+1]*si[n] + sq[n+1]*sq[n])`` and
   ``R1im = sum (sq[n+1]*si[n] - si[n+1]*sq[n])``, each held in 37 bits
   signed. A term is at most 2^31 in magnitude and there are at most 15, so
   each part of R1 is below 2^35 in magnitude, and one bit is spare.
#. Blood flag. ``blood = (E >> 4) < AMP_THRESHOLD or (R0 >> 4) <
   POWER_THRESHOLD``, as 32-bit unsigned compares (E >> 4 and R0 >> 4 are
   below 2^32).
#. Output scaling. If blood is set, R0o, R1re_o and R1im_o are 0. Otherwise
   ``R0o = min(R0 >> OUT_SHIFT, 2^28 - 1)``,
   ``R1re_o = sat32(R1re >>> OUT_SHIFT)`` and
   ``R1im_o = sat32(R1im >>> OUT_SHIFT)``.
#. Result beats. Beat 0 is ``{blood, m[2:0], R0o[27:0]}``, beat 1 is R1re_o
   and beat 2 is R1im_o.

The MAC multipliers are 18x16 signed and take either a sample or p_k times a
coefficient. The design may share multipliers between units, as it does for
the order energies, as long as the results are as above.


Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 15 40

   * - Clock
     - Frequency
     - Setup uncertainty
     - Hold uncertainty
     - Drives
   * - clk_core
     - 120 MHz (8.333 ns)
     - 250 ps
     - 50 ps
     - the partitions and the top's data path
   * - clk_fabric
     - 50 MHz (20 ns)
     - 600 ps
     - 50 ps
     - ``wf_ahb_regs`` and the fabric side of ``wf_cfg_xfer``

The two clocks are asynchronous to each other. The design has two modes. In
``func`` both scan controls are 0. In ``shift`` both clocks run at 25 MHz
(40 ns) with the same uncertainties, ``scan_mode`` is 1, and ``scan_en`` and
the resets are timed inputs.

Resets
------

``rst_core_n`` is asynchronous. It has a reset synchronizer at the top and one
inside each partition (asynchronous assert, release after two clk_core edges,
bypassed by ``scan_mode`` so that scan controls the reset from the pin).
Partitions may leave reset a cycle apart from each other and from the top,
and the distribution respects each partition's ``in_ready``.

``rst_fabric_n`` is the AHB HRESETn. The system releases it synchronously to
clk_fabric, so it resets the fabric flops directly and is timed against
clk_fabric. The AHB slave leaves reset on the same edge as the master, and a
transfer in the first cycle after the release is served normally.

Each reset also reaches the other domain as a level. A capture flop on the
destination clock is set asynchronously by the source reset, and two
destination-clock flops follow it. Those two flops are reset only by the
destination's reset, and only their output is used. The level asserts within
three destination edges, and all flops that read it see the same value in the
same cycle.

* Core reset alone. The partitions, the distribution, the merge and the core
  copies of the configuration are reset, and work in flight is lost. While
  the core-reset level is 1 in clk_fabric, the transfer engine holds, and an
  engine in the middle of a transfer abandons it. When the level falls, all
  pending bits are set, which reloads the whole configuration. The ENABLE level
  sent to the core stays 0 until the reload is done, and input restarts at
  the next line start.
* Fabric reset alone. The registers return to their reset values, so
  CTRL.ENABLE becomes 0 and all pending bits are set. The core sees the
  fabric-reset level within three clk_core cycles and acts as if ENABLE were
  cleared. After the release the engine sends all registers once the core is
  idle.
* ENABLE cleared. The core stops taking input, drops a line that is only
  partly received, and finishes and sends the complete lines.

Configuration transfer and ENABLE
---------------------------------

No AHB access waits on the core. Writes complete into the fabric register,
and each configuration register has a pending bit that the write sets. A
transfer engine in clk_fabric sends the lowest-index pending register while
the core is idle and not in reset. It latches the index and data, clears the
pending bit and raises a request level. The core side synchronizes the
request, takes the held index and data (a qualified crossing), updates the
top's copy, drives one broadcast write to the partitions along the north
band, and raises an acknowledge. The engine drops the request when it sees
the acknowledge, and waits for the acknowledge to fall before the next
register.

The ENABLE level sent to the core is CTRL.ENABLE while no bit is pending, the
engine is idle and the core-reset level is 0, and 0 otherwise. It is
registered in clk_fabric and crosses through a two-flop synchronizer. The
core therefore cannot start on an old configuration, however the writes, the
resets and ENABLE are ordered. The core is idle when no line is in progress
or committed and no result is left in the core or at ``res_*``. The line in
progress counts because the synchronized idle level is a few cycles old when
the engine uses it.

Clock-domain crossings
----------------------

Only these signals cross between the domains:

* the ENABLE level into clk_core and the core idle level into clk_fabric,
  each through a two-flop synchronizer
* the transfer request and acknowledge, each through a two-flop synchronizer,
  with the index and data held stable under the request
* the error events, as one toggle flop per error kind in clk_core, which is
  synchronized and edge-detected in clk_fabric
* the two reset levels, through the capture structure above

Events of one error kind that come closer together than the synchronizer can
resolve are merged into one toggle. Two toggles in quick succession could
otherwise cancel and the event would be lost.


Scan and clock gating
=====================

Every flop is a scan flop, and the SRAMs are not scanned. Chains stay within
one clock domain, so no lockup latch is needed. Each partition has four
chains that enter on its south edge at the west corner and leave at the east
corner. The top has five chains. Each of the four core chains takes part of
the top's core flops and then passes through P0 to P3, and the chains return
to the west edge along the south band. The fifth chain holds the fabric flops.
No chain ends on the first stage of a synchronizer. The RTL ties ``scan_out``
to 0 and leaves ``scan_in`` unused, and the flow stitches the chains.

Register banks that share an enable are clock gated through ``wf_clk_gate``.
These are the sample file, the residual file, the basis table, the
configuration copies and the FIFOs. The gate's test enable is ``scan_en``, and
its enable is a flop output or simple logic of flops.


Cell list
=========

Product qualification approves only a subset of the SG13G2 library, and the
kit itself is left untouched. A set-up script reads the installed Liberty at
build time and writes the approved list with the reason for each exclusion.
Synthesis, repair, the clock tree builder, hold repair and ECOs all take that
list, and no netlist of either level may contain a cell outside
it.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Excluded
     - Effect on the design
   * - logic cells with four or more inputs
     - MAC, energy compare and address logic grow deeper, so we register the
       coefficient select and keep about 12 to 15 levels of logic between
       flops
   * - latches, except the clock gate's own
     - no lockup latches in scan chains and no latch-based gating
   * - delay cells
     - hold is repaired with plain buffers, counted in the hold-buffer budgets
   * - buf_1 and inv_1 in clock trees
     - the tree builder's buffer list leaves them out, and they stay approved
       for data paths


Floorplan
=========

The block is a strip between the beamformer to the north and the velocity
estimator to the south, with an aspect ratio of 4.5:1 set by those
neighbours. The four partitions stand in a row, all in the same orientation.

Partition outline
-----------------

The outline comes from the area at 52% utilization, counting cells and macros
over the core area. The estimate is 340,000 um2 of cells (about 18,000 cells)
and four macros of 784.48 x 191.34 um (600,400 um2), which gives

   A = (340,000 + 600,400) / 0.52 = 1.81 mm2.

The partition's width w and height h also set the die. With a west end of
250 um, three channels of 40 um, two bands of 50 um and about 2 um of row
rounding, the die is W = 370 + 4w wide and H = h + 102 high. The aspect
W = 4.5 H gives 4w - 4.5h = 89 um, and with w x h = A this gives
h = 1,258 um and w = 1,438 um. We round to 1,440 x 1,260 um (1.814 mm2,
51.8% utilization).

The die is then 250 + 4 x 1,440 + 3 x 40 = 6,130 um wide and
1,260 + 100 + 2 = 1,362 um high, an aspect of 4.50 and 8.35 mm2.

The layout keeps a margin of a few rows and sites between the partition's
edge and its core, so the outline in the flow settings is slightly larger
than the core area computed here.

The outline is an estimate. It is recomputed with the same two equations
from the synthesized cell area at RTL freeze, and then fixed. Scan flops,
clock buffers and repair add area after synthesis, and the real cell area can
differ from the estimate in either direction.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Estimate
     - At RTL freeze
   * - partition cell area
     - 340,000 um2
     - recorded in runs/
   * - partition outline
     - 1,440 x 1,260 um
     - recorded in runs/
   * - utilization
     - 51.8%
     - recorded in runs/
   * - die
     - 6,130 x 1,362 um
     - recorded in runs/

Inside a partition
------------------

The four macros stand in one column against the east edge, in two
face-to-face pairs. In each pair the upper macro is in R0 with its pins down
and the lower one in MX with its pins up, and the pair shares a pin channel of
about 60 um. The read data registers sit in those channels at the DOUT pins.
The column is 4 x 191.34 + 2 x 60 = 885 um high, which leaves about 375 um
below it for a logic band. West of the column, 1,440 - 784 = 656 um hold the
macro halo and a logic column of about 630 um that runs the full height.

Macros block Metal1 to Metal4, and only Metal5 crosses them. North-south
wiring therefore stays in the logic column. Ports enter the logic column from
the north edge and leave from the south edge.

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Edge
     - Pins
     - Count
   * - north, over the logic column
     - ``clk_core``, ``rst_core_n``, ``in_*``, ``cfg_*``, ``sts_idle``,
       ``scan_mode``, ``scan_en``
     - 82
   * - south
     - ``out_*``
     - 36
   * - south, west corner
     - ``scan_in[3:0]``
     - 4
   * - south, east corner
     - ``scan_out[3:0]``
     - 4

The scan pins are on the south edge because the east edge of P3 is the die
edge.

Top
---

The strip is laid out from west to east as follows.

* The west end, about 250 um wide, holds ``wf_ahb_regs``, ``wf_cfg_xfer``,
  the reset synchronizers and the west-edge pins (``ahb_*``, ``clk_fabric``,
  ``rst_*``, ``scan_*``).
* The north band, about 50 um high, holds the input register at the
  north-centre pins (``bf_*``, ``clk_core``), the beam demultiplexer, one
  distribution stage above each partition, the configuration broadcast
  pipeline and the status return.
* Partitions P0 to P3 follow in a row, with channels of 40 um or less.
* The south band, about 50 um high, holds the merge chain with one stage below
  each partition and the output register at the south-centre pins (``res_*``).
  The scan hops between partitions and the chain returns also run here, in
  shift mode only.

Partitions route their signals on Metal1 to Metal5 and give those layers up
over their area, so top-level traffic along the strip runs in the bands on
Metal2 to Metal5. The partition pitch is 1,480 um, and the input and output
registers are at x = 3,065 um, so no top-level hop is longer than about
1.6 mm. The top routes up to TopMetal1, and
TopMetal2 is reserved for chip power.


Timing budgets
==============

Port paths
----------

Port budgets are measured from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 20 25

   * - Ports
     - Edge
     - Delay outside
     - Left inside
     - Consequence
   * - ``bf_*``
     - north
     - 3.3 ns
     - 8.333 - 3.3 - 0.25 = 4.78 ns
     - registered at the pins
   * - ``res_*``
     - south
     - 3.3 ns
     - 4.78 ns
     - registered at the pins
   * - ``ahb_*``
     - west
     - 11 ns
     - 20 - 11 - 0.6 = 8.4 ns
     - outputs from flops, reads take one wait state
   * - ``scan_*``
     - west
     - 10 ns (shift)
     - 40 - 10 - 0.6 = 29.4 ns or more
     -

After clock-to-output, setup and derating, about 4.5 ns is left for the wire
between a ``bf_*`` or ``res_*`` pin and its register at the slow corner. An
AHB output must be valid 11 ns before the master's edge, which leaves no room
for a read decoded in the same cycle as its address. The slave therefore
registers the address first and the read data one cycle later.

A boundary path between the levels runs from a top flop to a partition flop
or back. We split it at the partition pin, and each side gets about 4 ns of
the 8.08 ns left after uncertainty.

SRAM read and write
-------------------

Clock to DOUT is 6.4 to 6.6 ns at the slow corner. DOUT goes straight into the
read data register with no logic, and the macros' clock is taken from an
earlier point of the tree, about 0.5 ns ahead of the registers. The read path
then has 8.333 + 0.5 - 6.6 - 0.25 = 1.98 ns, before setup and derating, for
the wire to the register in the pin channel.

The early macro clock costs the address, data and mask paths into the macros
0.5 ns of setup. They leave a register and meet no logic, so they have several
nanoseconds to spare.

MAC
---

Each MAC registers its operands, with the 64-to-1 coefficient select
registered before the multiplier. The product is registered before the
accumulator, and the multiplier may be split over two stages where its depth
needs it. The 36-bit accumulate closes in one cycle, and that loop has the
whole period less clock-to-output, setup, uncertainty and derating, about
7.2 ns at the slow corner.

Hierarchy clock balance
-----------------------

A partition's clock tree delays its registers by about 1.2 to 1.4 ns at the
slow corner and 0.6 to 0.7 ns at the fast corner. The top's tree builder takes
each partition clock pin as a sink with that insertion delay, read from the
partition's timing view for each corner, so the pin is reached that much early
and the partition's registers line up with the top's.

The skew left between a top register and a partition register on a boundary
path must stay within 0.2 ns at the slow corner and 0.1 ns at the fast corner.
Half of it is the spread of the partition's tree about its mean, and half
is the top tree's skew. Flat timing across the levels is checked by a
project script.

Hold buffers
------------

Hold is repaired with plain buffers. A buf_1 has 7.26 um2 and delays about
0.13 ns at the slow corner and 0.07 ns at the fast corner. The budgets are
10% of standard-cell area in each partition (34,000 um2 at the estimate) and
8% at the top (18,100 um2 at an estimated 12,000 cells, or 227,000 um2).

SRAM inputs need the most hold. A_DIN and A_BM need up to 1.06 ns at the slow
corner and A_ADDR 0.87 ns. The early macro clock and the launching flop's
clock-to-output (about 0.3 ns) cover most of it. The counts below are before
derating.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Buffers
     - Share of cell area
   * - SRAM inputs, macro clock 0.5 ns early
     - 3 on each of 512 data and mask pins, 1 on each of 36 address pins,
       11,400 um2
     - 3.4% of partition area
   * - SRAM inputs, macro clock on the register tree
     - 7 on each of 512 pins, 26,000 um2
     - 7.7% of partition area
   * - top to partition, about 300 inputs, pin balanced to the partition's
       registers
     - 9 to 10 each, 17,600 to 22,100 um2
     - 7.8 to 9.7% of top area
   * - top to partition, with the residual skew above
     - at most 2 each, 4,400 um2
     - 1.9% of top area

Without the early macro clock the SRAMs alone would take most of the
partition's budget, and without the insertion delay at the partition pins the
boundary inputs would take all of the top's. The measured hold-buffer shares
are recorded in runs/.


Power grid
==========

A partition has Metal1 rails along its rows, horizontal stripes on Metal5 and
vertical stripes on TopMetal1. Metal5 stripes also cross each macro's
Metal4 supply pins. The partition's supply pins are on TopMetal1.

The top uses the same pattern in its rows (the west end and the bands).
Its TopMetal1 stripes are on the partitions' pitch and offset, so that they
land on the partitions' supply pins. TopMetal2 is left to chip power.

The static drop must stay within 2% per rail at full-load activity. The drops
of the two levels add, since a partition's current flows through the top's
grid first. We give 1.2% to the partition, where the current runs in the thin
lower layers, and 0.8% to the top, whose current runs in TopMetal1 stripes.
The activity comes from the workload run.


Verification
============

The reference model is written from this specification and is bit-exact to
the design. The self-checking top-level testbench checks each result beat
against it from the result port alone. The partition is tested where it
stands, so all four copies are exercised. Its runs are listed with the review
findings they cover in the Rize-WF design review, and the workload run gives
the measured input rate and the activity for power.

Beyond the sign-off command, project scripts cover a scan shift
simulation through all chains, a four-state simulation in which no control
output is unknown after reset, the cell-list check, the floorplan check and
flat timing across the hierarchy. The flat timing script is not yet written.
Run results are recorded in runs/.
