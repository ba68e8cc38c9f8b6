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

The ports, registers, link protocols and response times are specified in the
Rize-WF interface. This document covers the architecture, the arithmetic, and
the physical and timing plan.


Structure
=========

The design has two levels. The partition ``wf_beam`` holds everything that
belongs to one beam. It is hardened once and placed four times, as ``u_beam0``
to ``u_beam3`` from west to east (P0 to P3 below). The top ``rize_wf`` holds
the AHB-Lite register block, the beam distribution, the configuration
broadcast and the result merge. The top has no SRAMs, and its FIFOs and skid
registers are flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Level
     - Module
     - Contents
   * - partition
     - ``wf_beam``
     - partition top, port registers, output beats, latency check
   * - partition
     - ``wf_ens_buf``
     - write addressing (corner turn), input skid register, ping-pong
       control, four SRAMs, read data registers
   * - partition
     - ``wf_gate_seq``
     - gate admission, slot counter, buffer read addressing, MAC issue lanes
   * - partition
     - ``wf_proj``
     - sample file, projection MACs, coefficient selects, energy squarers,
       projection table
   * - partition
     - ``wf_order_sel``
     - RATIO times E, order energies, order decisions and count m
   * - partition
     - ``wf_recon``
     - residual file and reconstruction passes
   * - partition
     - ``wf_autocorr``
     - R0 and R1, order-energy squares, blood flag, scaling and saturation,
       hold stage and result register
   * - partition
     - ``wf_cfg_regs``
     - partition copy of the configuration and the 64-entry basis table
   * - top
     - ``rize_wf``
     - top, partition instances and the scan links between them
   * - top
     - ``wf_ahb_regs``
     - AHB-Lite slave and register file (clk_fabric)
   * - top
     - ``wf_cfg_xfer``
     - pending bits, transfer engine, reset levels across domains, error
       event crossing, status return, broadcast pipeline, core reset
       synchronizer of the west end
   * - top
     - ``wf_dist``
     - input register, marker and beam-order check, line acceptance, core
       copy of ENS_LEN, error toggles, west and east distribution buses, a
       reset synchronizer for each group of stages
   * - top
     - ``wf_merge``
     - west and east merge chains, fixed beam order, output register, a
       reset synchronizer for each group of stages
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

The input register at the north centre takes the sample at the pin. The line
check behind it compares the markers and the beam order of each sample with
the position it expects and forwards the samples of beam b toward partition b.
When the last sample of a line has passed the check, every partition gets a
commit beat on its input link, and a partition processes a line only after its
commit. A line with a marker or beam-order error gets no commit in any
partition and is overwritten by the next one, so the four partitions always
hold the same lines and the merge never waits on a beam that dropped one. The
acceptance rules as seen at the ports are given in the Rize-WF interface,
Beamformer input.

The commit beat leaves the line check on both distribution buses in the same
cycle and holds the check for that cycle, so each line costs the input link
one cycle.

Distribution and merge
----------------------

The north band carries one bus in each direction from the input register. The
west bus takes beams 0 and 1 and the east bus beams 2 and 3, each beat with
the low bit of its beam number. The stage above the near partition (P1 or P2)
keeps its own beats and passes the others on to the stage above the far
partition (P0 or P3). A commit goes to both partitions of a bus and moves only
when both stages can take it. All stages are ``wf_pipe_reg`` skid registers.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Stage in ``u_dist``
     - Place
     - Feeds
   * - ``u_west_centre``, ``u_east_centre``
     - north centre
     - the near stages of their bus
   * - ``u_west_near``, ``u_east_near``
     - above P1, P2
     - P1, P2
   * - ``u_west_near_pass``, ``u_east_near_pass``
     - above P1, P2
     - the far stage
   * - ``u_west_far``, ``u_east_far``
     - above P0, P3
     - P0, P3

Without back-pressure, a sample accepted at the pin on edge e is at the input
port of P1 and P2 after edge e+2 and in their port registers after edge e+3.
It reaches P0 and P3 one edge later.

The merge in the south band is the mirror image. ``u_west_far`` below P0 and
``u_west_near`` below P1 take the partitions' beats, and the join stage
``u_west_near_join`` below P1 passes one whole result from beam 0 and then one
from beam 1. ``u_west_centre`` carries them to the south centre. The east
chain (``u_east_far`` below P3, ``u_east_near`` and ``u_east_near_join`` below
P2, ``u_east_centre``) does the same for beams 2 and 3. The output register
``u_output`` then takes two results from the west chain and two from the east
chain in turn, which gives the order beam 0 to 3 within each gate. Only beam
0 carries its first flag to ``res_first``.

The plan had one stage above and below each partition in a single chain
along each band. At global placement of the top (run 004) the north band
above P1 overflowed, with the stages of beams 0 and 1 and their multiplexers
among the nets of the worst gcells. One bus per direction takes about 35 nets
off the cut between the input register and the stage above P1 (and alike to
the east). Between the stage above P1 and P0 one bus crosses, as before.
The first routed top with this change is run 008.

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

A line start resets the fill pointer to pulse 0, gate 0, and samples are
written in arrival order. The commit marks the fill half complete. The halves
swap once the processing side has read every gate of the previous line. The
last gate of a line is held in the sample file, so the swap does not wait for
its processing.

``in_ready`` is registered, so it falls one cycle after the commit beat has
been taken. The one beat that the partition can still accept in that cycle
waits in a skid register in front of the fill logic until the swap, and
``in_ready`` stays low until the skid register is empty again.

Slot schedule
-------------

A partition processes one gate in a fixed slot. Each gate takes 4N projection
products and 4N reconstruction products, and the MACs share them, so the slot
is 8N/NUM_MACS cycles, rounded up. The design is built with one MAC
(NUM_MACS = 1), which gives a slot of 8N cycles, that is 128, 120, 72 and 64
cycles at N = 16, 15, 9 and 8. A MAC is a complex-by-real
multiply-accumulate, two 18x16 multipliers and two 36-bit accumulators, whose
accumulate is a one-cycle loop.

* The sequencer admits a gate when the previous slot has run out and fewer
  than two gates are outstanding. A gate is outstanding from its admission
  until its last result beat has left the result register. A finished gate
  can wait only in the autocorrelation hold stage or the result register, so
  ``out_ready`` back-pressure stalls the partition only at slot boundaries,
  and an admitted gate always runs to the end.
* The gate's ceil(N/2) words are read once, starting 4 cycles before the
  first MAC issue (8 cycles at three MACs). They go into a sample register
  file of 16 complex samples, and every pass reads the file, so samples pair
  freely across a pass boundary. Each MAC has its own coefficient select,
  registered ahead of the multiplier.
* Projection issues the 4N (order, sample) products of orders 0 to 3,
  NUM_MACS a cycle, order by order. p_k is the sum of the MACs'
  accumulators, rounded and saturated into the projection table. All four
  passes run whatever MAX_ORDER is, so the schedule does not depend on it.
* The ensemble energy E has a separate pair of squarers on the sample file,
  one sample a cycle, starting when word 0 arrives. Samples at or beyond N
  are never read, so the stale half of the last word at odd N does not count.
* RATIO x E is formed in four radix-16 steps, most significant digit first,
  and is ready 5 cycles after E.
* Each order energy q_k borrows the lag-zero squarers of the
  autocorrelation for one cycle, and the autocorrelation stream of the
  previous gate pauses for that cycle. With one MAC the previous stream has
  ended before the next gate's q_0, so the pause never falls inside a
  stream.
* Orders are decided one at a time from order 0, each once its q_k and
  RATIO x E are ready.
* Reconstruction loads the residual file from the sample file and then runs
  four passes. Pass k subtracts p_k times the basis of order k, NUM_MACS
  samples a cycle, and writes back only if k < m. The slot has no bubble.
* The autocorrelation streams R0 and R1 from the residual file at one sample
  a cycle on its own counter, which starts with the first residual write of
  the last pass. It overlaps the next gate's projection, and the last gate of
  a line finishes without a following slot.

The schedule below counts clk_core edges from edge k, at which the first read
address of the gate is in the macro input register. It holds with no
back-pressure. Both columns were measured in simulation by a probe on
``u_beam0`` in a copy of the testbench, over the runs ``test=workload``,
``test=odd_length`` and ``test=order_switch`` (N = 16, 15, 10, 9 and 8) at
WF_NUM_MACS = 1 and 2. Every gate gave the edges in the table, except the
result register at two MACs, which the last gate of a line writes one edge
earlier because no next gate takes a pause. At odd N and two MACs, N/2 is
rounded up for q_0 and the other halves are rounded down.

.. list-table::
   :header-rows: 1
   :widths: 36 14 18 14 18

   * - Event
     - One MAC, N = 16
     - One MAC, in terms of N
     - Two MACs, N = 16
     - Two MACs, in terms of N
   * - first read address in the macro input register
     - k
     - k
     - k
     - k
   * - first word in the read data register
     - k + 2
     - k + 2
     - k + 2
     - k + 2
   * - word 0 in the sample file
     - k + 3
     - k + 3
     - k + 3
     - k + 3
   * - first MAC operands
     - k + 4
     - k + 4
     - k + 4
     - k + 4
   * - q_0 ready
     - k + 26
     - k + N + 10
     - k + 18
     - k + N/2 + 10
   * - E ready
     - k + 21
     - k + N + 5
     - k + 21
     - k + N + 5
   * - RATIO x E ready
     - k + 26
     - k + N + 10
     - k + 26
     - k + N + 10
   * - order 0 decided
     - k + 27
     - k + N + 11
     - k + 27
     - k + N + 11
   * - first residual write of pass j
     - k + 71 + 16j
     - k + 4N + 7 + jN
     - k + 39 + 8j
     - k + 2N + 7 + jN/2
   * - autocorrelation stream starts
     - k + 119
     - k + 7N + 7
     - k + 63
     - k + 3.5N + 7
   * - result register written
     - k + 140
     - k + 8N + 12
     - k + 85
     -

The decision for order j must be in place on the edge before the first
residual write of pass j, and the partition checks this with an assertion at
every count. For order 0 the margin is 3N - 5 cycles with one MAC, 19 cycles
at N = 8, and N - 5 cycles with two, 3 cycles at N = 8.

The latency from a gate's first buffer read to its result register is 140
cycles at N = 16 and MAX_ORDER = 3 with one MAC, for every gate. With two
MACs it must be at most 90 cycles, and it is 85, one of which is the pause
for the next gate's q_0. The partition asserts the 90-cycle bound at two
MACs, for every gate at N = 16 and MAX_ORDER = 3 whose result did not wait
for the output, so the check is live in the CI runs at two MACs and off in
the built design. Counted the same way, the latency is 71 cycles at three
MACs.

Throughput
----------

With one MAC a line fills in 512N cycles at one sample a cycle, but its
processing takes 128 slots of 8N cycles, that is 1,024N. The ensemble buffer
takes the next line while the previous one is processed, so the first two
lines after a pause enter at the link rate, and from the third line on the
input link sustains half a sample a cycle for N from 8 to 16. The
requirements accept this rate for one MAC. With two MACs processing takes
128 slots of 4N cycles, also 512N, and the link sustains one sample a cycle,
less the commit cycle of each line. With three it stays at one sample a
cycle, which the link sets.

The workload run ``test=workload`` sends three lines at N = 16 and measures
the sustained rate: its window opens at the third line, once both halves of
the ensemble buffer are in use, and closes at the last sample. At one MAC the
simulator run took the third line's 8,192 samples in 16,261 cycles, 0.5038
samples a cycle, against the goal of at least 0.495 (the whole run, 24,576
samples in 32,646 cycles, reads 0.7528, since the first two lines enter at
the link rate). At two and three MACs the CI steps ``macs2-rize_wf`` and
``macs3-rize_wf`` measured 0.9999 (8,192 samples in 8,193 cycles) against
their bar of 0.995, and ``test=odd_length`` measured 0.9999 at N = 16, 15 and
9 over whole segments of two lines. The testbench sets its rate bar from the
count it is elaborated with, 0.005 samples a cycle under the rate that count
sustains.

When results cannot leave a partition (``out_ready`` low), the sequencer stops
admitting gates. The fill side then stops at the next commit, and the input
link slows through ``in_ready`` and ``bf_ready``.

NUM_MACS
--------

NUM_MACS is the number of projection MACs per partition and the parameter
that moves the size most. It is declared once in ``wf_pkg`` and never
overridden at an instance. The built design has one MAC. A simulation can
elaborate two or three with the define WF_NUM_MACS, and the CI runs the RTL
and the testbench at both (steps ``macs2-rize_wf`` and ``macs3-rize_wf``,
each with ``test=workload`` and ``test=odd_length``). A step fails on a bench
failure, on any assertion error, the 90-cycle latency at two MACs included,
on a workload rate under 0.995 samples a cycle or a missing rate figure, and
on a crash or a run that does not end within its time. With three MACs the
first pass is bound by the read port, which returns two samples a cycle, so
the reads start 8 cycles before the first issue instead of 4.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 18 22 22

   * - NUM_MACS
     - Cells (run 000)
     - Slot at N = 16
     - Latency at N = 16, MAX_ORDER = 3
     - Rate of ``test=workload`` (samples a cycle)
     - Sustained input rate (samples a cycle)
   * - 1 (built)
     - 28,600
     - 128 cycles
     - 140 cycles
     - 0.5038
     - 0.5
   * - 2
     - 38,100
     - 64 cycles
     - 85 cycles (84 for the last gate of a line)
     - 0.9999
     - 1
   * - 3
     - 47,400
     - 43 cycles
     - 71 cycles (69 for the last gate of a line)
     - 0.9999
     - 1, set by the input link

Slot and latency were measured by the probe on ``u_beam0`` in a copy of the
testbench, in the simulator run ``test=workload`` at WF_NUM_MACS = 1, 2 and 3,
over its 384 gates. The workload rates are those of the simulator run
``test=workload`` at one MAC and of the CI steps ``macs2-rize_wf`` and
``macs3-rize_wf``. The
sustained rates follow from the slot, as given under Throughput.

The first synthesis gave 28,600 cells a partition at one MAC, 38,100 at two
and 47,400 at three, against the estimate of about 18,000. One MAC comes
nearest, so the partition is built with one. The input link then sustains
half a sample a cycle, which the requirements accept for one MAC.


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

The two clocks are asynchronous to each other. Each clock runs at its rated
frequency, and the phase between them is free. Response times given in ns or
us hold at those frequencies. The design has two modes. In ``func`` both scan
controls are 0. In ``shift`` both clocks run at 25 MHz (40 ns) with the same
uncertainties, ``scan_mode`` is 1, and ``scan_en`` and the resets are timed
inputs.

Resets
------

``rst_core_n`` is asynchronous. Every reset synchronizer takes it from the pin
(asynchronous assert, release after two clk_core edges, bypassed by
``scan_mode`` so that scan controls the reset from the pin). Each partition has
its own. At the top, the core side of the transfer engine at the west end, the
centre of the distribution, the centre of the merge, and each group of bus
stages above or below a partition have one each, placed with the logic they
reset, so that no synchronized reset runs along the 7.3 mm strip. A single
synchronizer at the west end missed recovery by 0.83 ns in the first routed
top. Partitions and stage groups may leave reset a cycle apart. Nothing enters
the buses until the reload after the reset has finished, and the distribution
respects each partition's ``in_ready``.

``rst_fabric_n`` is the AHB HRESETn. The system releases it synchronously to
clk_fabric, so it resets the fabric flops directly and is timed against
clk_fabric. The AHB slave leaves reset on the same edge as the master, and a
transfer in the first cycle after the release is served by the usual rules.

Each reset also reaches the other domain as a level (``wf_rst_level``). A
capture flop on the destination clock is set asynchronously by the source
reset, and two destination-clock flops follow it. Those two flops are reset
only by the destination's reset, and only their output is used, so every flop
that reads the level sees it change in the same cycle. The level is 1 from
the second destination edge after the source reset asserts and 0 from the
third edge after it releases, one edge later when the capture flop is within
its recovery time. The resulting times at the ports are listed in the Rize-WF
interface, Response times.

* Core reset alone. The partitions, the distribution, the merge and the core
  copies of the configuration are reset, and work in flight is lost. While
  the core-reset level is 1 in clk_fabric, the transfer engine holds. When
  the level falls, all pending bits are set, which reloads the whole
  configuration. The ENABLE level sent to the core stays 0 until the reload
  is done, and input restarts at the next line start.
* Fabric reset alone. The registers return to their reset values, so
  CTRL.ENABLE becomes 0 and all pending bits are set. The core sees the
  fabric-reset level and acts as if ENABLE were cleared. After the release
  the engine sends all registers when the core is idle, in the time given
  in the Rize-WF interface, Response times.
* ENABLE cleared. The core stops taking input, drops a line that is only
  partly received, and finishes and sends the complete lines.

Configuration transfer and ENABLE
---------------------------------

No AHB access waits on the core. Writes complete into the fabric register,
and each configuration register has a pending bit that the write sets. A
transfer engine in clk_fabric sends the lowest-index pending register while
the synchronized core idle is 1, the acknowledge is low and the core is not in
reset. It latches the index and data, clears the pending bit and raises a
request level. The core side synchronizes the request, takes the held index
and data (a qualified crossing), and drives one broadcast write into a
pipeline along the north band, one stage for each partition from P0 to P3.
The distribution takes its copy of ENS_LEN from the stage of P1 as the write
passes. The core raises the acknowledge five cycles after the write leaves
the source, when it has passed P3. The engine drops the request when it sees
the acknowledge and waits for the acknowledge to fall before the next
register. The time of one register is given in the Rize-WF interface,
Response times.

A core reset during a transfer clears the acknowledge and the broadcast. The
engine then drops its request, waits for the synchronized acknowledge to
fall, and relies on the reload after the reset to send that register again.
STATUS.PENDING stays 1 while a transfer is in progress, not only while a bit is
pending.

The ENABLE level sent to the core is CTRL.ENABLE while no bit is pending, the
engine is idle and the core-reset level is 0, and 0 otherwise. It is
registered in clk_fabric and crosses through a two-flop synchronizer, and the
core also forces it to 0 while the fabric-reset level is 1.

A core reset shorter than the fabric's view of it can end before the fabric
has dropped the level, and the core would then run for a few cycles on its
reset values. After its own reset the core therefore ignores the level until
it has seen it at 0, and the synchronizer resets to 1 so that its own reset
value is not taken for that 0. The reload after every core reset holds the
level at 0 for microseconds, so the core always sees it. The core cannot
start on an old configuration, however the writes, the resets and ENABLE are
ordered.

The core idle level is the AND of the four ``sts_idle`` outputs, the
distribution's idle (no sample held, no line in progress, no commit waiting,
every stage empty) and the merge's idle (every stage and the output register
empty). It is collected by a status chain along the north band. The chain
and the partitions' own idle flags have different delays, so the level must
hold for 31 consecutive core cycles before the core reports idle, and only
then is it synchronized into clk_fabric.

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

The two error toggles share one spacing counter in clk_core, long enough for
clk_fabric to see every change. Events that come while it runs wait, and those
that wait together make one change at its end. The fabric side ignores toggle
changes while the core is in reset, because the core reset clears the toggles,
and while its own synchronizers refill after a fabric reset.

The clearing of the toggles must not reach ERROR after a short core reset
either. The core-reset level falls on the third fabric edge after the release
at the earliest. The toggles are cleared while ``rst_core_n`` is low, or up to
one fabric cycle after it rises when the pulse is shorter than the delay of
the core's reset tree. That change then passes the two synchronizer flops and
the change flop, one edge later if the first flop goes metastable, so the
last cycle in which it can show as an event starts on the fifth edge after the
release. Events are therefore ignored for three fabric cycles after the level
falls, counted by a 2-bit counter that restarts while the level is 1. With
only the one cycle after the fall, the change from toggles cleared during a
10 ns pulse arrived in the last ignored cycle, with no margin. The spacing and
the rules as seen at the ERROR register are given in the Rize-WF interface,
Error events.


Scan and clock gating
=====================

Every flop is a scan flop, and the SRAMs are not scanned. Chains stay within
one clock domain, so no lockup latch is needed. Each partition has four
chains that enter on its south edge at the west corner and leave at the east
corner. The top has five chains. Each of the four core chains enters P0 from
``scan_in`` on the west edge, passes through P0 to P3, and then takes a
quarter of the top's core flops on its way back to ``scan_out`` on the west
edge. The RTL makes the links between the partitions, so the partitions' scan
inputs are the same in the RTL and the netlist. The fifth chain holds the
fabric flops. No chain ends on the first stage of a synchronizer. The RTL
ties the top's and the partition's ``scan_out`` to 0. The flow stitches the
top's own flops after global placement, in the order of the placed flops.

Register banks that share an enable are clock gated through ``wf_clk_gate``.
These are the sample file, the residual file, the projection table, the order
energies, the read data registers, the hold stage and result register of the
autocorrelation, the basis tables and the configuration registers of both
copies. The skid registers of the links are not gated. The gate's test enable is ``scan_en``, and
its enable is a flop output or simple logic of flops.


Cell list
=========

Product qualification approves only a subset of the SG13G2 library, and the
kit itself is left untouched. A set-up script reads the installed Liberty at
build time and writes the approved list with the reason for each exclusion.
Synthesis, repair, the clock tree builder, hold repair and ECOs all take that
list, and no netlist of either level may contain a cell outside it.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Excluded
     - Effect on the design
   * - logic cells with four or more inputs
     - MAC, energy compare and address logic grow deeper, so we register the
       coefficient select and split RATIO x E into radix-16 steps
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
neighbours. The four partitions stand in a row, all in R0.

Partition outline
-----------------

The plan estimated 340,000 um2 of cells per partition and an outline of
1,440 x 1,260 um. The first synthesis (run 000) gave about twice that cell
area at two MACs, and the outline was derived from it with 18% allowed for
the clock tree and repair. The routed partition of run 011 then filled 49.2%
of that core, since the tree and repair added 6.7% over the scan netlist, not
18%. With one MAC the outline was derived again from the one-MAC synthesis
with the growth of run 011, so that the routed partition holds the cells and
the four SRAMs at 52% utilization.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area (um2)
   * - SRAMs, 4 x 784.48 x 191.34 um
     - 600,410
   * - standard cells after synthesis at one MAC, 28,277 cells
     - 456,530
   * - scan flops in place of the 4,508 flops, 14.55 um2 more each
       (run 011: 71,618 um2 for 4,922 flops)
     - 65,593
   * - clock tree and repair, 6.7% of the scan netlist (run 011: 669,855 um2
       routed from 627,683 um2)
     - 35,081
   * - core, (557,204 + 600,410) / 0.52
     - 2,226,181

The top joins its TopMetal1 supply stripes to the partition's end to end (see
Power grid), so the partition width w plus one channel c must be a whole
number n of supply pitches p. The strip is a west end of 250.08 um, four
partitions and three channels wide, and the partition height h plus two bands
of 15 rows and two rows of margin (120.96 um) high. With core margins of
4.8 um east and west and 7.56 um north and south:

   250.08 + 4w + 3c = 4.5 (h + 120.96)

   (w - 9.6)(h - 15.12) = 2,226,181 um2

For c from 20 to 40 um this gives h = 1,393 to 1,399 um and w = 1,618 to
1,625 um, so w + c is 1,645 to 1,658 um. n = 22 and 23 keep the pitch
between 70 and 78 um, where the 3 um stripes take about 8% of TopMetal1. On
the site grid n = 23 with p = 72.00 um (150 sites) and c = 36.00 um gives
4.5:1 exactly, with w = 23p - c = 1,620.00 um, and h rounds up to 366 rows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Plan estimate
     - As built
   * - partition outline
     - 1,440 x 1,260 um
     - 1,620.00 x 1,398.60 um
   * - partition core
     - 1.81 mm2
     - 1,610.40 x 1,383.48 um (2,227,956 um2)
   * - channel
     - 40 um
     - 36.00 um
   * - band height
     - 50 um
     - 56.7 um (15 rows)
   * - die
     - 6,130 x 1,362 um
     - 6,838.08 x 1,519.56 um (4.5000:1)

The band height was settled over run 001 to run 003: at 13-row bands the
north band overflowed.

RTL freeze
----------

The RTL was first frozen at commit b919609 with two MACs. It was changed after
that freeze once, for the reason the plan's revision gives: the count of MACs
nearest the size estimate is one (commit bd68225). The RTL is frozen again at
commit bd68225. From here on an RTL change needs a reason from a report, a
review or a failing test, written in its commit.

At one MAC the partition synthesizes to 28,273 cells (26,983 logic cells and
registers without buffers and ties), and the top to 11,413. Measured on the
routed partition (run 012), the standard cells take 568,357 um2 after scan,
the clock tree and repair, 24.5% over synthesis against the 22.1% that the
outline allows (the scan flops and 6.7%), and cells and SRAMs fill 52.5% of
the core. The partition has 33,280 placed cells. The frozen outline is:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Outline
     - Size
   * - partition
     - 1,620.00 x 1,398.60 um (2,265,732 um2), core 1,610.40 x 1,383.48 um
       (2,227,956 um2)
   * - die
     - 6,838.08 x 1,519.56 um (10,390,873 um2, 10.39 mm2), 4.5000:1, core
       6,837.12 x 1,512.00 um (10,337,725 um2)

Inside a partition
------------------

The four macros stand in one column against the east edge of the core, at
its north end, as two face-to-face pairs. In each pair the upper macro is in
R0 with its pins down and the lower one in MX with its pins up, and the pair
shares a pin channel of 24 rows (90.72 um). The pairs are 2 rows apart. Only
the read data registers and ties at the SRAM pins belong in a channel, so a
partial placement blockage caps its density at 40%.

All of a pair's data, mask and address nets leave its channel through the
west mouth, on Metal3 and on Metal5 over the macros. With 20-row channels the
global route ended 53 tracks over at the south mouth in run 006, and 95 on
the one-MAC outline, at both mouths; at 24 rows it ended with none.

The column is 4 x 191.34 + 2 x 90.72 + 7.56 = 954.36 um high, which leaves
429 um of logic band below it. West of the column a logic column of 816 um
runs the full height. The few tracks between the column and the east edge are
closed to Metal2 to Metal4, where the global route had sent read data on long
detours.

The placer's target density is 0.40, a little above the share of the core
outside the macros that the cells fill at placement (about 0.32). At 0.55 the
placer packed the logic into one dense mass at the centre and left rows along
the west edge and under the SRAM column empty (run 011's picture).

Macros block Metal1 to Metal4, and only Metal5 crosses them. North-south
wiring therefore stays in the logic column. Ports enter the logic column from
the north edge and leave from the south edge.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Edge
     - Pins
     - Count
   * - north, west part of the logic column
     - ``in_*``
     - 37
   * - north, middle of the logic column
     - ``clk_core``, ``rst_core_n``, ``scan_mode``, ``scan_en``
     - 4
   * - north, east part of the logic column
     - ``cfg_*``, ``sts_idle``
     - 41
   * - south, from 60 um to the SRAM column
     - ``out_*``
     - 36
   * - south, within 45 um of the west edge
     - ``scan_in[3:0]``
     - 4
   * - south, within 45 um of the east edge
     - ``scan_out[3:0]``
     - 4

The scan pins are on the south edge because the east edge of P3 is the die
edge.

Top
---

The strip is laid out from west to east as follows.

* The west end, 250.08 um wide, holds ``wf_ahb_regs`` and the fabric side of
  ``wf_cfg_xfer``. The west edge carries, from south to north, the scan pins,
  the AHB bus, and ``clk_fabric`` with ``rst_fabric_n``.
* The north band, 15 rows high, holds the input register at the north-centre
  pins (``bf_*``, ``clk_core``, ``rst_core_n``), the two distribution buses,
  the configuration broadcast pipeline and the status chain.
* Partitions P0 to P3 follow in a row at a pitch of 1,656.00 um, from
  x = 250.08 um, and P3 ends on the east edge of the die.
* The south band, 15 rows high, holds the merge chains and the output register
  at the south-centre pins (``res_*``). The scan hops between partitions and
  the chain returns also run here, in shift mode only.

The die centre, where the input and output registers stand, is at
x = 3,419.04 um, above the east end of P1. ``rst_core_n`` enters beside
``clk_core`` there, because its raw level must reach every partition's reset
synchronizer within the top's 4.0 ns share. From the west edge its path to
``u_beam3`` (about 5.9 mm) missed that share.

The rows keep a halo of 20 um beside each partition and one row along the
bands, and the flow's macro placer gets no halo. Global placement runs at a
target density of 0.4 (run 004).

Each bus stage, with the logic that drives only its registers and the reset
synchronizer of its group, is drawn into a region of its band over the
partition pin that it serves, or midway for a pass stage, and global
placement is refined once with the regions in place (run 008). The regions
are then removed. Clock, repair and hold buffers join no region, and with the
regions kept they were pushed out of the band centre, 400 um from their loads
(run 010). The buffers that join the bands across a channel and the buffer
trees of the long nets are kept from later repair, which would otherwise join
their loads back to one net drawn straight over a partition.

Partitions route their signals on Metal1 to Metal5 and give those layers up
over their area, so top-level traffic along the strip runs in the bands on
Metal2 to Metal5. The top routes up to TopMetal1, and TopMetal2 is reserved
for chip power.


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
or back. We split it at the partition pin, 4.0 ns outside the partition and
4.08 ns inside, of the 8.08 ns left after uncertainty. The raw ``rst_core_n``
gets the same 4.0 ns from the top's pin to each partition pin.

SRAM read and write
-------------------

Clock to DOUT is 6.4 to 6.6 ns at the slow corner. DOUT goes straight into the
read data register with no logic. The SRAM clock pins are kept off the tree
while it is built and then joined to an earlier point of it, 0.5 ns ahead of
the registers. The read path then has 8.333 + 0.5 - 6.6 - 0.25 = 1.98 ns,
before setup and derating, for the wire to the register in the pin channel.

The early macro clock costs the address, data and mask paths into the macros
0.5 ns of setup. They leave a register and meet no logic, so they have several
nanoseconds to spare.

MAC
---

Each MAC registers its operands, with the 64-to-1 coefficient select
registered before the multiplier. The product is registered before the
accumulator. The 36-bit accumulate closes in one cycle, and that loop has the
whole period less clock-to-output, setup, uncertainty and derating, about
7.2 ns at the slow corner.

Hierarchy clock balance
-----------------------

A partition's clock tree delays its registers by 1.40 to 1.54 ns at the slow
corner and 0.61 to 0.70 ns at the fast corner (run 012, at global route). The
skew left between a top register and a partition register on a boundary path
must stay within 0.2 ns at the slow corner and 0.1 ns at the fast corner. The
partition's own port registers spread over about 0.10 ns at the slow corner
and 0.07 ns at the fast one, so the top must place its registers' clock
within a few tens of ps of each partition's at both corners.

The stock tree builder could not do this. Given the partition pins as sinks
with their insertion delay, it reached them 1.3 ns ahead of the top's
registers by padding every register branch, had no trunk along the strip,
and routed its long trunk nets at minimum width: the top's boundary registers
spread over 0.53 ns once extracted, and the boundary skew was 0.331 ns slow
and 0.213 ns fast (run 011). Balanced on estimated wires at one corner, it
stays balanced at neither corner once routed.

The top's clock is therefore distributed by plan (run 013):

* From the north-centre clock pin two H-trees of buf_16 run in the middle row
  of the north band, with repeaters at most 900 um apart on a rule of double
  width and spacing on Metal2 to Metal5. One ends in a driver beside each
  partition clock pin. The other feeds taps along the band at most 450 um
  apart, and drops in the channels and the west end feed taps in the south
  band. The tree builder grows regional trees from the taps only. clk_fabric
  keeps a tree of its own from the tree builder.
* After the tree, chains of approved buffers ahead of each tap and each pin
  driver bring every group to one target at both corners: a tap's time is the
  mean late arrival at its registers, and a pin's the pin's arrival plus the
  partition's insertion delay from its timing view of that corner, derated.
  The corners are weighted by their budgets. Delay that every tap needs goes
  into a chain ahead of the register trunk, which paths between the top's
  registers share.
* After detailed routing the top is extracted as sign-off extracts it, the
  chains are planned again, and only the changed nets are routed again.

A chain adds about 2.3 times as much delay at the slow corner as at the fast
one, as does the partition's tree, while the trunk wires scale less, so the
groups cannot all meet both targets exactly. Checked by the project's skew
script on the routed block with sign-off's parasitics, no functional
partition pin is over either budget (run 013).

Hold buffers
------------

Hold is repaired with plain buffers. A buf_1 has 7.26 um2 and delays about
0.13 ns at the slow corner and 0.07 ns at the fast corner. The budgets are
10% of standard-cell area in each partition (about 74,000 um2 at the
740,665 um2 the outline allows for) and 8% at the top (about 22,000 um2 at
the 274,492 um2 of run 004).

SRAM inputs need the most hold. A_DIN and A_BM need up to 1.06 ns at the slow
corner and A_ADDR 0.87 ns. The early macro clock and the launching flop's
clock-to-output (about 0.3 ns) cover most of it. The counts below are before
derating, and the shares are of the areas above.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Buffers
     - Share of cell area
   * - SRAM inputs, macro clock 0.5 ns early
     - 3 on each of 512 data and mask pins, 1 on each of 36 address pins,
       11,400 um2
     - 1.5% of partition area
   * - SRAM inputs, macro clock on the register tree
     - 7 on each of 512 pins, 26,000 um2
     - 3.5% of partition area
   * - top to partition, 308 inputs, pin balanced to the partition's
       registers
     - 9 to 10 each, 17,600 to 22,100 um2
     - 6.4 to 8.1% of top area
   * - top to partition, with the residual skew above
     - at most 2 each, 4,400 um2
     - 1.6% of top area

Without the insertion delay at the partition pins the boundary inputs alone
would take all of the top's budget. After the partition's tree, with the SRAM
clock 0.47 to 0.53 ns early, hold repair took 318 buffers (2,444 um2, 0.37% of
the partition's standard-cell area, run 005). On the frozen one-MAC design
the hold buffers take 0.41% of the partition's standard-cell area and 1.35% of
the top's (run 013, project script).


Power grid
==========

A partition has Metal1 rails along its rows and TopMetal1 stripes 3.0 um wide
every 72.00 um, which are its supply pins. In partition coordinates VSS is at
x = 18.00 + 72.00k um and VDD at x = 54.00 + 72.00k um, and every stripe
reaches the north and south edges. The width plus the channel is 23 pitches,
so the stripes of all four copies are in phase, and the top's stripe between
two copies runs down the middle of the channel. The rails reach TopMetal1
through via stacks.

Metal5 stripes run over the SRAMs only, 2.0 um wide every 40.32 um, across the
macros' Metal4 supply pins and up to TopMetal1. In the logic column Metal5
stripes would run beside the Metal1 rails without crossing them, and the grid
builder stops on such stripes.

The top has Metal1 rails in its rows, Metal5 stripes 2.0 um wide every
22.68 um along the bands, and TopMetal1 stripes on the partitions' pitch and
phase, read from the partition's abstract. The grid builder stops each top
stripe short of a partition, so a flow script carries it on to the partition
edge, where it meets the partition's stripe end to end. A via from above is
not possible, since TopMetal2 is left to chip power.

The static drop must stay within 2% per rail at full-load activity. The drops
of the two levels add, since a partition's current flows through the top's
grid first. We give 1.2% to the partition, where the current runs in the thin
lower layers, and 0.8% to the top, whose current runs in TopMetal1 stripes.
The activity comes from the workload run.


Full-rate derivative
====================

Release 1.1 has one projection MAC a partition, and its input link sustains
half a sample a cycle. The full-rate derivative builds the same frozen RTL
(commit bd68225) with ``WF_NUM_MACS = 2``, which sustains one sample a cycle
across the four beams (see NUM_MACS). Its levels are ``wf_beam_fr`` and
``rize_wf_fr``. The modules keep the names ``wf_beam`` and ``rize_wf``, the
partition is instantiated with no parameter override, and clocks, modes, port
prefixes, port budgets, IR drop shares and routing layers are those of release
1.1. ``make VARIANT=fr`` builds it in a folder of its own (``build/fr``) from
its own design files, layout settings and sign-off configurations, with the
scripts that build release 1.1, and ``make signoff-fr`` rebuilds and signs it
off from a clean checkout.

The locked testbench runs at two MACs unchanged. Its workload run measures
0.9999 samples a cycle at the top (8,192 samples of the third line in 8,193
cycles), against the goal of 0.99, and the partition asserts the 90-cycle
gate latency at N = 16 and third order in every run.

Size
----

Synthesized with the same script and cell list:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - One MAC (release 1.1)
     - Two MACs
     - Limit at two MACs
   * - partition cells, registers
     - 28,277, 4,508
     - 38,042, 4,922
     - 76,000 cells
   * - partition area without the SRAMs
     - 456,530 um2
     - 556,377 um2
     -
   * - top cells, registers
     - 11,407, 2,847
     - 11,414, 2,847
     - 24,000 cells

The second lane adds its multiply-accumulate, its share of the sample pairs'
read multiplexers and its reconstruction path, 22% more cell area than one
MAC. The top differs only in the partition's timing view that it is
synthesized against. The one-MAC counts here are those of the same synthesis
script at the commit that adds the derivative (28,273 partition cells at RTL
freeze and 11,403 top cells in run 020 came from earlier versions of it).

Partition outline
-----------------

A first outline was derived as release 1.1's (Partition outline), from the
two-MAC synthesis and release 1.1's growth over its scan netlist (run 020:
568,352 um2 routed from 522,123 um2, 8.85%):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area (um2)
   * - SRAMs, 4 x 784.48 x 191.34 um
     - 600,410
   * - standard cells after synthesis at two MACs, 38,042 cells
     - 556,377
   * - scan flops in place of the 4,922 flops, 14.55 um2 more each
     - 71,615
   * - clock tree and repair, 8.85% of the scan netlist
     - 55,587
   * - core, (683,579 + 600,410) / 0.52
     - 2,469,209

The strip keeps its west end, bands and margins, so with the partition width
w, height h and channel c:

   250.08 + 4w + 3c = 4.5 (h + 120.96)

   (w - 9.6)(h - 15.12) = core area

and w + c must be a whole number of supply pitches on the site grid. That
first outline, 1,709.76 x 1,474.20 um at a pitch of 72.48 um, routed to
51.3% in the trial (run 021). The routed cells took 673,289 um2, only 7.2%
over the scan netlist, so the outline was derived again from that
measurement:

   core = (673,289 + 600,410) / 0.52 = 2,449,421 um2

For c from 20 to 40 um this gives h = 1,462 to 1,468 um and w = 1,703 to
1,695 um. At release 1.1's pitch of 72.00 um, 24 pitches with c = 35.04 um
give w = 1,692.96 um, and h rounds to 383 core rows. The cells of the trial
then fill 52.3%, and any growth over the scan netlist from 2.3% to 10.1%
stays within the specification's point.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Outline
     - Size
   * - partition
     - 1,692.96 x 1,462.86 um (2,476,563 um2), core 1,683.36 x 1,447.74 um
       (2,437,068 um2)
   * - channel
     - 35.04 um
   * - die
     - 7,127.04 x 1,583.82 um (11,287,948 um2, 11.29 mm2), 4.4999:1, core
       7,126.08 x 1,576.26 um

This outline was frozen at the derivative's first full pass, and the die area
of each level is held to it within 1 um2 as a limit of the specification.

The partition's TopMetal1 stripes keep release 1.1's pitch and phase, VSS at
x = 18.00 + 72.00k um and VDD at x = 54.00 + 72.00k um. The top's stripe
between two copies runs 0.48 um west of the channel's middle.

Partition floorplan
-------------------

The data flow of a partition runs from the input link on the north edge into
the fill half of the ensemble buffer, from the process half through the read
data registers into the sample pairs, through the two lanes' MACs and
reconstruction into the autocorrelation, and out through the result port on
the south edge. The SRAMs block Metal1 to Metal4, and only Metal5 crosses
them.

* The four SRAMs stay one column of two face-to-face pairs against the east
  edge at the north end, with 24-row pin channels that open west. Each half
  of the ensemble buffer is one pair, so the write data from the north edge
  and the read data toward the logic leave through the west mouths, and no
  Metal1 to Metal4 wiring has to cross a macro. A column across the middle
  would cut the logic in two, and SRAMs along the north or south edge would
  stand between the ports and the logic.
* With two lanes, each read word feeds both lanes' sample multiplexers. The
  sample pairs, both lanes and the reconstruction share the logic column
  west of the macros (889 um wide, the full height), nearest the channel
  mouths, and the autocorrelation, order selection and result register take
  the 493 um under the SRAM column and the south end of the logic column,
  toward the result pins. No region fences a lane. The placer is timing
  driven, and fences moved repair buffers far from their loads at the top.
* The pin edges keep release 1.1's order: input link at the west part of the
  logic column's north edge, clock, reset and scan mode in the middle,
  configuration and status east of them, results along the south edge from
  60 um to the SRAM column, scan in at the south-west corner and out at the
  south-east corner.
* The placer's target density stays 0.40. The cells fill 0.34 of the core
  outside the macros after scan, against 0.32 in release 1.1.

Top floorplan and clock plan
----------------------------

At the die's centre (x = 3,563.52 um) partition 2's input pins would stand
512 um east of the beamformer ports and partition 1's 1,216 um west of them.
Release 1.1 had the same lean (480 and 1,177 um), and there the east half of
the distribution crowded the north band over partition 2's pins, where the
global route ended 746 tracks over (run 015). The trial showed the same lean
at two MACs, 185 tracks over in the north band east of the ports (run 021).

The derivative therefore puts ``bf_*``, ``clk_core`` and ``rst_core_n`` midway
between the input pins of partitions 1 and 2 (x = 3,211.20 um), and ``res_*``
midway between their output pins (x = 3,681.60 um). The strip outline script
reads both from the partition's abstract. The stage regions follow:

* In each band the centre stages stand 360 um either side of the ports, and
  between them the input register and line control (north) or the output
  register and merge control (south) get a region of their own. Left to the
  placer, these stayed near the die's centre, up to 1,200 um east of the
  ports.
* The near stages stand over the near partitions' pins, 864 um from the
  ports, the pass stages midway to the far partitions, the far stages over
  the far partitions' pins, and the merge's far stages midway between two
  partitions' output pins.
* No hop between stages is longer than 1.30 mm in the north band (a pass
  stage to a far partition) and 0.87 mm in the south band.

The clock follows release 1.1's plan (Hierarchy clock balance) from the
moved ``clk_core`` port: two H-trees of buf_16 in the north band, repeaters
at most 900 um apart, taps at most 450 um apart, and chains ahead of each tap
and pin driver planned for each corner from the partition's insertion delay in
its timing views. The routed two-MAC partition delays its registers by 1.36 to
1.74 ns (mean 1.52 ns) at the slow corner and 0.61 to 0.74 ns (mean 0.66 ns)
at the fast one (run 022), so its own registers spread over 0.38 ns, against
0.20 ns in release 1.1. The chains balance the mean, so the boundary skew
rests on the port registers' spread, which the project's skew script measures
on the routed block.

That spread proved too wide: with the chains aimed at the partition's
boundary registers, four configuration pins still missed the 0.2 ns budget
at the slow corner (run 023). The partition's tree is built for all its
registers alike, and its boundary registers at the north pin edge, near the
clock port, are reached after a detour through the core's centre. The
derivative's partition therefore balances its boundary registers after the
tree is built, before repair (Partition boundary clocks, below).

Partition boundary clocks
-------------------------

After the tree, each boundary register more than 50 ps from the boundary
mean at the slow corner, or 25 ps at the fast one, leaves its leaf net, the
worst first. The registers of one leaf net that are out of that window move
together onto a new buf_8 at their centre, or, where they are the whole leaf
net, its buffer moves with them. The feed is a net of the ungated tree within
700 um, with room under the fanout limit of 8, through a chain of buf_2 delay
stages where that net is early. Each candidate feed is judged by the sum over
every boundary register of its squared distance from its corner's mean over
that corner's budget (0.2 and 0.1 ns), since a load added far down a shared
net of the tree delays the registers below it, and a move is kept only where
the sum falls. A second pass takes what the first left out of the window.
Registers behind a clock gate stay where they are.

The step's estimates take the kit's extraction rules, by which the routed
partition is timed. From wire resistance and capacitance alone the placement
estimate put the boundary mean 0.16 ns late and the tree's long branches up
to 0.18 ns late against a chain of delay stages, so that a chain chosen on
that estimate routed 0.26 ns late; from the rules, on the same tree, the mean
came out equal to the routed one and no register was off by more than
0.036 ns (run 024).

The configuration broadcast and the status chain keep one stage for each
partition along the north band, placed by the flow without regions, so their
hops grow with the partition pitch, from 1,656 to 1,728 um. The top's setup
slack at global route, +1.015 ns at the slow corner (run 022), includes
them.

Static IR drop is measured by sign-off. The taller partition alone raises the
drop of its TopMetal1 stripes by (1,462.86 / 1,398.60)^2 = 1.09 at the same
pitch, and full-rate activity raises its current, against 0.074% measured in
release 1.1 and a share of 1.2%.

Judged before detailed routing
------------------------------

The floorplan is judged at placement and global route: placed setup at the
slow corner with scan, clock gates, OCV and 0.25 ns of uncertainty within
about 5% of the period (-0.42 ns), and global routes that end without
overflow at both levels. Only then is the layout routed in full.


Spare cells and metal-only changes
==================================

Release 2.1 of the full-rate derivative places clusters of spare cells at both
levels, so that a later change of logic can be made in the metal layers alone.
It keeps the frozen RTL. The layout flow inserts the clusters from a cell mix and
a list of sites in each level's layout settings, and the spares are judged
with the rest of the layout.

Cluster mix
-----------

Every cluster holds the cells below, all from the approved cell list. We sized
the mix for the small fixes that this logic would need. Cells are taken at _2
where the list has that strength. XOR2, XNOR2 and OAI21 are approved at _1
only, and the buffer is a _4. Areas are those of the kit's cell outlines.

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 10 46

   * - Role
     - Cell
     - Count
     - Area (um2)
     - Reason
   * - NAND2, NOR2
     - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - 2 each
     - 43.546
     - Most small fixes gate or qualify a term, in either polarity.
   * - AND2, OR2
     - ``sg13g2_and2_2``, ``sg13g2_or2_2``
     - 1 each
     - 21.773
     - A positive term without an inverter.
   * - XOR2, XNOR2
     - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - 29.030
     - A changed compare, or a fix of the parity kind.
   * - AOI21, OAI21
     - ``sg13g2_a21oi_2``, ``sg13g2_o21ai_1``
     - 1 each
     - 23.587
     - An and-or or or-and term in one stage.
   * - MUX2
     - ``sg13g2_mux2_2``
     - 2
     - 39.917
     - The most common change is a select ahead of a register's D input, or
       between the old and the new value.
   * - inverter
     - ``sg13g2_inv_2``
     - 2
     - 14.515
     - Polarity.
   * - buffer
     - ``sg13g2_buf_4``
     - 1
     - 14.515
     - Drives a longer new net.
   * - antenna diode
     - ``sg13g2_antennanp``
     - 4
     - 21.773
     - Antenna repair of a change without new cells.
   * - scan flop
     - ``sg13g2_sdfrbpq_1``
     - 2 a clock
     - 127.008
     - A new bit or two of state. It is the design's own flop after the scan
       swap, with asynchronous reset.
   * - clock gate
     - ``sg13g2_slgcp_1``
     - 1 a clock
     - 30.845
     - A used flop clocks through it, so no clock net is touched.
   * - tie high, tie low
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 1 each
     - 14.515
     - Constants for the unused inputs.
   * - cluster
     -
     - 24
     - 381.024
     -

The four clusters at the top's west end stand over the register block, which
has flops of both clocks. They hold a second clock gate and two more flops, for
clk_fabric, and come to 27 cells and 538.877 um2. The register block spills into
both bands up to x = 470 um, so n550 and s550 hold the same two clocks. The
configuration transfer's clk_fabric flops that stood apart, the error
synchronizers and the core-reset level, were pulled along the north band by
their crossings (to x = 2,211 um in one layout of run 027, to 933 to 972 um
and 2,706 um in the next). They are held to a region in the north band at
x = 300 um, beside the register block, so the other band clusters hold
clk_core alone.

Sites and keep-outs
-------------------

The clusters are inserted after global placement, ahead of the scan stitch and
the clock tree, at the planned sites below. Each is packed into four rows
centred on its site and legalized with the other cells. The insertion stops
with an error where a cluster would overlap a keep-out or a macro's row halo,
or does not fit in its rows.

.. list-table::
   :header-rows: 1
   :widths: 12 16 52 20

   * - Level
     - Clusters
     - Sites (um)
     - Clocks
   * - partition
     - c00 to c05
     - south band, y = 245 at x = 145, 425, 705, 985, 1,265 and 1,545
     - clk_core
   * - partition
     - c06 to c14
     - logic column west of the SRAMs, x = 150, 450 and 750 by y = 650,
       975 and 1,300
     - clk_core
   * - partition
     - c15 to c18
     - middle rows of the SRAM pin channels, x = 1,100 and 1,490 at
       y = 736.2 and 1,217.16
     - clk_core
   * - top
     - w0 to w3
     - west end, x = 115 at y = 200, 600, 1,000 and 1,350
     - clk_core, and clk_fabric at n550
   * - top
     - n550 to n5950
     - north band, y = 1,572.48 at x = 550 to 5,950 every 600, with the
       cluster at 2,350 moved to 2,475 (n2475)
     - clk_core, and clk_fabric at n550
   * - top
     - s550 to s5950
     - south band, y = 11.34 at the same x
     - clk_core, and clk_fabric at s550

The band clusters take the four rows along the die edge, away from the
partition pins and the trunk's middle row. The north cluster at x = 2,350 um
stood over partition 1's data input pins (x = 2,325 to 2,400 um), the one
column where the north band's global route overflowed in run 027, so it
stands at 2,475 um, between those pins and the partition's configuration pins. The keep-outs are these:

* in the partition, the sample-pair multiplexer hotspot of run 025 with 50 um
  round it, (430, 725) to (660, 925) um, and the five rows along each SRAM pin
  edge
* at the top, the middle five rows of each band and the three channels between
  the partitions, which carry the clock trunk

Every flop of each level must be within 400 um of a complete cluster with flops
of its own clock, measured from the flop's centre to the cluster's centre as
Manhattan distance. The read data registers in the SRAM pin channels have two
clusters in each channel, about 250 um away, so they need no larger allowance.
The spare distance check, a project script, measures this on the routed layout
of each level.

Clocks and scan of the spares
-----------------------------

Each clock gate of a cluster is a sink of the ungated tree. Its CLK pin is
joined to the clock's root net before the tree is built, its enable (GATE) is
tied low, and its test enable (SCE) is on ``scan_en``. The cluster's spare
flops of that clock hang on its output. Each flop's RESET_B is on the reset
net of the nearest design flop of the same clock whose reset comes from a reset
synchronizer. A reset on a tie cell, or one that reaches the reset port through
buffers alone, is passed over, since only a synchronizer's first stage may take
the raw reset. At the top, ``rst_fabric_n``, which the system releases
synchronously to clk_fabric, resets the fabric flops directly, and the spare
flops of clk_fabric take it as they do. It counts for clk_fabric alone: a
clk_core flop on it is the capture flop of the fabric-reset level. The clusters with clk_fabric flops have
a gate and flops for each of clk_core and clk_fabric.

The spare flops are stitched into their clock's chains by the same
location-ordered stitch as the design's flops. The partition's four chains
hold 1,240 flops each, against 1,230 and 1,231 without spares. The top's
chains hold 400, 400, 400 and 399 flops of clk_core after the partitions and
1,308 of clk_fabric, against 388, 388, 388, 387 and 1,296 without spares.

While ``scan_en`` is asserted the gates pass the clock and the spare flops
shift with their chains. In functional mode the gates stay closed, so the
flops hold their state. A change that uses a spare flop connects only its
gate's enable and the flop's data input. No clock net is touched, full scan
holds, and the chain lengths stay as they are. The spare flops' clock, scan and reset pins are never
reconnected by a change.

Tie-off and protection
----------------------

Each cluster has one tie pair. The inputs of NAND2, AND2 and OAI21 are tied
high and those of the other spare gates low, as are the flops' D inputs and
the clock gates' enables. Outputs are left open, and the diodes are not connected. The
tie nets have more than 8 loads, but they carry constants, which the fanout
limit does not count.

The spare logic, the diodes, the ties and the tie nets are marked
``dont_touch`` at insertion. The flops and clock gates are left free, because a
held flop stops the clock tree builder and blocks the buffering of the
``scan_en`` and reset nets. The spare distance check therefore also confirms,
on the final layout, that every spare keeps its master and its connections.

Area budget
-----------

The partition's utilization, its cells, spares and SRAMs over the core, must
stay within 52% plus or minus one point on the frozen outline. Release 2.0
routed at 52.4% (run 026), 0.6 points under the ceiling. Spares take at most
0.4 points of those, with their ties and diodes, so that 0.2 points stay for
the growth of the tree and of repair.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Area (um2)
     - Points of the partition core
   * - partition core
     - 2,437,068
     - 100
   * - limit for spares, ties and diodes
     - 9,748
     - 0.4
   * - partition, 19 clusters of 381.024 um2
     - 7,239.46
     - 0.297
   * - top, 18 clusters of 381.024 um2 and 6 of 538.877 um2
     - 10,091.69
     -

The spare distance check states the spare area of a routed layout unrounded,
and holds the partition's to 0.4 points. Run 028 measured 7,239.456 um2
(0.2971 points) in the partition and 10,091.6928 um2 (0.0899 points of its
core) at the top.

Metal-only changes
------------------

A metal-only change keeps the base layers, the cells and their places, the pins
and the outline of the released layout. The base layers are every layer below
Metal1, Cont included. In release 2.0's GDS of both levels these are Activ, GatPoly,
pSD, NWell and Cont, as the kit's KLayout layer properties name them (the
kit's stream map lists only Metal1 and the layers above it). The ``[frozen]``
check of the sign-off command, with ``keep = base_layers, pins, outline``,
judges a change against the released layout, and the project writes no checker
of its own for it.

A change goes through the ECO stage of the flow:

#. The changed RTL is synthesized again. The fan-in of each changed register,
   cut at register outputs and ports, forms the patch, which is mapped onto
   spare cells.
#. The spares are connected to the design's nets in metal, and only the
   touched nets are routed again.
#. Antenna faults of those nets are mended by a change of layer or by the
   cluster's spare diodes. The stage fails rather than insert a cell, because
   a new cell changes the base layers.
#. The metal fill is made again.
#. The result is written as a new flow variant beside the released layout.

The equivalence of a changed netlist is judged against the resynthesized
changed RTL.


Verification
============

The reference model is written from this specification and is bit-exact to
the design. The self-checking top-level testbench checks each result beat
against it from the result port alone. The partition is tested where it
stands, so all four copies are exercised. The bench runs are listed with the
review findings they cover in the Rize-WF design review. The partition
asserts the readiness of each order decision in every run, and the 90-cycle
latency in the CI runs at two MACs.

Beyond the sign-off command, project scripts cover a scan shift simulation
through every chain (``make scan-shift``), a four-state simulation in which no
control output is unknown after reset (``make reset-check``), the cell-list
check, the floorplan check and flat timing across the hierarchy
(``make flat-timing``), which reads the parasitics that sign-off extracted at
both levels. Run results are recorded in the run table.
