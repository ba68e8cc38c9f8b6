=================
Rize-WF interface
=================

Rize-WF has three interfaces. The beamformer input enters at the centre of the
north edge and the result output leaves at the centre of the south edge, both
on clk_core. In the full-rate derivative (release 2.0) both stand off the
centre, at the positions given in the Rize-WF integration notes, Full-rate
derivative. The AHB-Lite register interface is on the west edge, on
clk_fabric. All functional outputs come straight from flops, and all
functional inputs go straight into flops (the AHB inputs into the slave's
address-phase registers, after a little decode).

This document gives what is observable at the ports and registers. The
arithmetic behind each result, the schedule and the timing budgets are in the
Rize-WF specification.


Top-level ports
===============

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 12 10 47

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - north
     - core clock, 120 MHz
   * - ``clk_fabric``
     - in
     - 1
     -
     - west
     - fabric clock, 50 MHz, asynchronous to clk_core
   * - ``rst_core_n``
     - in
     - 1
     - async
     - north
     - core reset, asserted asynchronously, synchronized inside
   * - ``rst_fabric_n``
     - in
     - 1
     - clk_fabric
     - west
     - AHB HRESETn, released synchronously to clk_fabric
   * - ``bf_valid``
     - in
     - 1
     - clk_core
     - north
     - a sample is offered
   * - ``bf_ready``
     - out
     - 1
     - clk_core
     - north
     - the block takes a sample
   * - ``bf_data``
     - in
     - 32
     - clk_core
     - north
     - sample, I in bits 31:16 and Q in bits 15:0, each signed
   * - ``bf_beam``
     - in
     - 2
     - clk_core
     - north
     - beam of the sample
   * - ``bf_first_gate``
     - in
     - 1
     - clk_core
     - north
     - 1 on each sample of gate 0
   * - ``bf_first_pulse``
     - in
     - 1
     - clk_core
     - north
     - 1 on each sample of pulse 0
   * - ``res_valid``
     - out
     - 1
     - clk_core
     - south
     - a result beat is offered
   * - ``res_ready``
     - in
     - 1
     - clk_core
     - south
     - the receiver takes a beat
   * - ``res_data``
     - out
     - 32
     - clk_core
     - south
     - result beat
   * - ``res_last``
     - out
     - 1
     - clk_core
     - south
     - 1 on beat 2 of each result
   * - ``res_first``
     - out
     - 1
     - clk_core
     - south
     - 1 on beat 0 of gate 0, beam 0 of each line
   * - ``ahb_hsel``
     - in
     - 1
     - clk_fabric
     - west
     - HSEL
   * - ``ahb_haddr``
     - in
     - 12
     - clk_fabric
     - west
     - HADDR, byte address
   * - ``ahb_htrans``
     - in
     - 2
     - clk_fabric
     - west
     - HTRANS
   * - ``ahb_hwrite``
     - in
     - 1
     - clk_fabric
     - west
     - HWRITE
   * - ``ahb_hsize``
     - in
     - 3
     - clk_fabric
     - west
     - HSIZE
   * - ``ahb_hwdata``
     - in
     - 32
     - clk_fabric
     - west
     - HWDATA
   * - ``ahb_hready``
     - in
     - 1
     - clk_fabric
     - west
     - HREADY of the bus
   * - ``ahb_hreadyout``
     - out
     - 1
     - clk_fabric
     - west
     - HREADYOUT
   * - ``ahb_hresp``
     - out
     - 1
     - clk_fabric
     - west
     - HRESP (0 OKAY, 1 ERROR)
   * - ``ahb_hrdata``
     - out
     - 32
     - clk_fabric
     - west
     - HRDATA
   * - ``scan_mode``
     - in
     - 1
     - static
     - west
     - 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     -
     - west
     - shift enable
   * - ``scan_in``
     - in
     - 5
     -
     - west
     - chains 0 to 3 on clk_core, chain 4 on clk_fabric
   * - ``scan_out``
     - out
     - 5
     -
     - west
     - chain outputs

The port budgets are given in the Rize-WF specification, Timing budgets.


Beamformer input
================

Handshake
---------

A sample is accepted on a rising edge of clk_core at which ``bf_valid`` and
``bf_ready`` are both 1. ``bf_ready`` is registered and does not depend on
``bf_valid`` in the same cycle. The source may lower ``bf_valid`` or change the
sample, its beam and its markers at any edge before the sample is accepted.
Each accepted sample is handled by the rules below, including one accepted
just before ``bf_ready`` falls. When the core's ENABLE falls, the samples that
have been accepted but not yet checked against the line position are discarded
with the line in progress.

Sample order and line acceptance
--------------------------------

The beamformer sends, for each pulse p = 0 to N-1, gates g = 0 to 127, and for
each gate beams b = 0 to 3 back to back. ``bf_first_gate`` is 1 when g = 0 and
``bf_first_pulse`` is 1 when p = 0. A line start is a sample with
``bf_first_pulse`` = 1, ``bf_first_gate`` = 1 and ``bf_beam`` = 0. N is the
value of ENS_LEN in the core.

* While the core's ENABLE is 0, ``bf_ready`` is 0.
* While ENABLE is 1 and no line is in progress, samples are accepted. A
  sample that is not a line start is discarded, and a line start begins a line
  at position (0, 0, 0).
* In a line the block expects position (p, g, b) and checks the sample
  against it. A ``bf_beam`` other than b is a BEAM_ORDER error. A
  ``bf_first_gate`` other than (g = 0) or a ``bf_first_pulse`` other than
  (p = 0) is a MARKER error. One sample can raise both.
* A sample with an error sets its ERROR bits and drops the line. The block
  then waits for the next line start. If the offending sample is itself a line
  start, it begins a new line at once.
* A line is complete when the sample at (N-1, 127, 3) has passed the check
  without error. Only complete lines are processed, in all four beams alike.

In steady state, with the one projection MAC a partition is built with, the
block accepts half a sample a cycle: a line fills at up to one sample a cycle,
but the next line after it waits until the line before is processed. The first
two lines after an idle block enter at up to one sample a cycle. ``bf_ready`` also falls when results
back up because the receiver holds ``res_ready`` low.


Result output
=============

A beat is transferred on a rising edge of clk_core at which ``res_valid`` and
``res_ready`` are both 1. Once ``res_valid`` is 1, it and ``res_data``,
``res_last`` and ``res_first`` hold until the beat is taken. Any pattern of
``res_ready`` is allowed, and no beat is lost or reordered by it.

A complete line gives 512 results of three beats, 1,536 beats in all. They
leave gate by gate, gates 0 to 127, and within a gate beams 0 to 3. The link
carries no beam or gate field, so a receiver counts beats from ``res_first``.

Line identity
-------------

Neither link carries a line number. A line is known to the block only as the
samples between two line starts, so it cannot tell the receiver which line of
the frame a result belongs to. After a core reset, or after a line dropped for
a MARKER or BEAM_ORDER error or cut short by a new line start, the next
``res_first`` marks the first beat of the next complete line, whichever line
of the frame that is. A receiver that must know the line takes it from the
source of the scan sequence that also drives the beamformer; the events that
lose lines are visible to software as STATUS.CORE_RESET and the ERROR bits.

.. list-table::
   :header-rows: 1
   :widths: 10 20 20 50

   * - Beat
     - ``res_last``
     - ``res_first``
     - ``res_data``
   * - 0
     - 0
     - 1 for gate 0, beam 0
     - ``{blood, m[2:0], R0o[27:0]}``, R0o unsigned
   * - 1
     - 0
     - 0
     - R1re_o, signed
   * - 2
     - 1
     - 0
     - R1im_o, signed

The fields are defined in the Rize-WF specification, Arithmetic. A result with
blood = 1 has R0o, R1re_o and R1im_o equal to 0 and carries m as computed.


Registers
=========

AHB-Lite responses
------------------

The slave is selected in an address phase when ``ahb_hsel``, ``ahb_htrans[1]``
and ``ahb_hready`` are all 1. NONSEQ and SEQ transfers are treated alike. IDLE
and BUSY transfers, and cycles in which the slave is not selected, get a
zero-wait OKAY and have no effect.

Only 32-bit accesses are legal (``ahb_hsize`` = 2 with ``ahb_haddr[1:0]`` = 0).
A transfer is refused with the two-cycle ERROR response, and has no effect,
when it

* has an unmapped address,
* has ``ahb_hsize`` other than 2 or a misaligned address,
* writes STATUS,
* writes a configuration register while CTRL.ENABLE is 1, STATUS.IDLE is 0 or
  STATUS.CORE_RESET is 1, or
* writes ENS_LEN with ``ahb_hwdata[4:0]`` outside 8 to 16.

The configuration write check uses STATUS as it is in the cycle in which the
write is selected (``ahb_hready`` = 1). For CTRL.ENABLE it uses the value
being written when a CTRL write has its data phase in that same cycle, and the
register otherwise. The ENS_LEN range depends on the write data, which arrives
in the data phase, so an ENS_LEN write that passes the address-phase checks
takes one wait state. A legal value then ends with OKAY, and an illegal one
with the two-cycle ERROR after the wait state. Every other accepted write has
no wait state, and every read of a mapped register has one.

Each row below lists the data-phase cycles as (``ahb_hreadyout``,
``ahb_hresp``).

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - Transfer
     - Data phase
     - Effect
   * - write, accepted, other than ENS_LEN
     - (1, 0)
     - register takes ``ahb_hwdata`` at the end of the cycle
   * - write of ENS_LEN, not refused in its address phase
     - (0, 0), then (1, 0) if the value is 8 to 16, or (0, 1), (1, 1)
       otherwise
     - register takes ``ahb_hwdata`` at the end of the wait state if the
       value is 8 to 16
   * - read of a mapped register
     - (0, 0), then (1, 0) with ``ahb_hrdata`` valid
     - none
   * - refused
     - (0, 1), then (1, 1)
     - none

``ahb_hrdata`` is valid only in the last cycle of an OKAY read. No access
waits on the core, so each access ends within two wait states, also during a
core reset and with clk_core stopped. Unused bits read 0 and are ignored on
write. Reads return the fabric copy of a register, whether it is pending or
not.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 12 10 42

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - [0] ENABLE
   * - 0x004
     - STATUS
     - RO
     - 0x5
     - [0] PENDING, [1] IDLE, [2] CORE_RESET, [3] RUN
   * - 0x008
     - ERROR
     - W1C
     - 0
     - [0] MARKER, [1] BEAM_ORDER
   * - 0x010
     - ENS_LEN
     - RW, cfg
     - 16
     - [4:0] N, 8 to 16
   * - 0x014
     - MAX_ORDER
     - RW, cfg
     - 3
     - [1:0] highest order that may be removed
   * - 0x018
     - RATIO
     - RW, cfg
     - 0
     - [15:0] order energy ratio, unsigned, scaled by 2^16
   * - 0x01C
     - AMP_THRESHOLD
     - RW, cfg
     - 0
     - [31:0] compared with E >> 4
   * - 0x020
     - POWER_THRESHOLD
     - RW, cfg
     - 0
     - [31:0] compared with R0 >> 4
   * - 0x024
     - OUT_SHIFT
     - RW, cfg
     - 0
     - [3:0] right shift of the results
   * - 0x100 + 4i
     - BASIS[i], i = 0 to 63
     - RW, cfg
     - 0
     - [15:0] coefficient i = 16k + n, signed Q1.15, read without sign
       extension

All other addresses in 0x000 to 0xFFF are unmapped. The registers marked cfg
are the configuration registers, each with a pending bit.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - STATUS bit
     - Reset
     - Meaning
   * - PENDING
     - 1
     - a configuration register is pending or a transfer is in progress
   * - IDLE
     - 0
     - the core is idle, synchronized into clk_fabric. The core is idle when
       no line is in progress or complete and unsent, no sample or result is
       held in the core, and ``res_valid`` is 0, and it must have been idle
       for 31 consecutive core cycles. Its value is not specified while
       CORE_RESET is 1.
   * - CORE_RESET
     - 1
     - the core-reset level in clk_fabric
   * - RUN
     - 0
     - the ENABLE level sent to the core, which is CTRL.ENABLE while nothing
       is pending and CORE_RESET is 0, and 0 otherwise

Error events
------------

ERROR bits are sticky. A bit is set by an error event of its kind and is
cleared by writing 1 to it. Writing 0 has no effect. The core passes each kind
of event to clk_fabric as a toggle. An event that comes while the last change
of either toggle is less than 8 core cycles old waits for the end of those 8
cycles, and events that wait together make one change. That is enough, since
the bit is sticky. Events are ignored while CORE_RESET is 1 and for 3 fabric
cycles after it falls, and for the first 7 fabric cycles after a fabric reset.
An event in the same cycle as a write of 1 to its bit leaves the bit set.


Configuration transfer
======================

A write to a configuration register sets its pending bit, so a STATUS read
right after it returns PENDING = 1. The transfer engine sends pending
registers to the core one at a time, lowest configuration index first, while
STATUS.IDLE is 1 and STATUS.CORE_RESET is 0. Each transfer starts on the first
clk_fabric edge after a register is pending, the engine is free and these
conditions hold. After a register is sent, the core and all four partitions
hold its value. PENDING falls when no bit is pending and the handshake of the
last transfer is over, that is when the acknowledge has fallen again.

The transfer times are given under Response times. Software waits for
PENDING = 0 rather than for a fixed time.

RUN rises when CTRL.ENABLE is 1, PENDING is 0 and CORE_RESET is 0, with no
further write. While RUN is 0 the core acts as if ENABLE were 0, so the core
does not run on settings older than the fabric registers.


Resets and enable
=================

Core reset alone
----------------

While ``rst_core_n`` is low, ``bf_ready`` and ``res_valid`` are 0. They go to
0 as soon as the reset asserts, without a clock. Lines in progress, complete
lines and results not yet taken are lost.

The register interface keeps working. STATUS shows CORE_RESET = 1 and
RUN = 0, and configuration writes are refused. CTRL and ERROR writes and all
reads are served as usual. A transfer in progress is abandoned. The engine
drops its request, waits for the acknowledge to fall, and leaves that
register to the reload.

When CORE_RESET falls after the release, all pending bits are set and the
engine reloads the whole configuration from the fabric registers. ``bf_ready``
stays 0 until RUN has risen and reached the core. This holds for a reset of
any length, because after its reset the core takes RUN = 1 only once it has
seen RUN = 0. The first line processed after the reset is the next one to
start after that, and the receiver finds its first beat by ``res_first``.

Fabric reset alone
------------------

While ``rst_fabric_n`` is low, the slave drives ``ahb_hreadyout`` = 1 and
``ahb_hresp`` = 0 and ignores the bus. It leaves reset on the edge at which
``rst_fabric_n`` is seen high, and a transfer whose address phase is the first
cycle after the release is served by the usual rules. A configuration write in
the first 2 cycles is refused, because IDLE and CORE_RESET read their reset
values until their synchronizers have filled.

All registers take their reset values, all pending bits are set, and ERROR
is cleared. The core sees the fabric reset as ENABLE cleared. ``bf_ready``
falls, a line in progress is dropped, and complete lines are processed with
the configuration they started with and sent on ``res_*``.

After the release the engine sends the reset values when the core is idle,
which waits for the receiver to take the last result. Software then writes
the configuration and sets CTRL.ENABLE.

ENABLE
------

When CTRL.ENABLE is written 0, RUN falls and ``bf_ready`` falls soon after
(see Response times). A line in progress is dropped without an error, and each
complete line is processed and sent. IDLE rises once the last result has been
taken.

When CTRL.ENABLE is written 1, RUN rises as described above and ``bf_ready``
rises. Samples are then accepted and discarded until the next line start.

Response times
--------------

These are the times of the design. Edges are counted from the event. Where
a synchronizer flop can go metastable, the time can be one edge later, as
given in parentheses. A STATUS or ERROR change is seen by a read whose data
phase starts on or after the edge named.

.. list-table::
   :header-rows: 1
   :widths: 32 34 34

   * - Event
     - Effect
     - Time
   * - ``rst_core_n`` falls
     - ``bf_ready`` = 0, ``res_valid`` = 0
     - at once, without a clock
   * - ``rst_core_n`` falls
     - CORE_RESET = 1
     - 2nd clk_fabric edge (3rd)
   * - ``rst_core_n`` falls
     - RUN = 0
     - 3rd clk_fabric edge (4th)
   * - ``rst_core_n`` rises
     - core logic leaves reset
     - 2nd clk_core edge (3rd)
   * - ``rst_core_n`` rises
     - CORE_RESET = 0
     - 3rd clk_fabric edge (4th)
   * - CORE_RESET falls
     - all pending bits set, reload may start
     - next clk_fabric edge
   * - ``rst_core_n`` rises, no input
     - IDLE = 1
     - 39th clk_core edge (40th), then the 2nd clk_fabric edge (3rd)
   * - ``rst_fabric_n`` falls
     - ``bf_ready`` = 0
     - 3rd clk_core edge (4th within the capture flop's recovery time)
   * - ``rst_fabric_n`` rises
     - CORE_RESET and IDLE show the core
     - 2nd clk_fabric edge, reading 1 and 0 before it
   * - CTRL write of ENABLE = 0
     - RUN = 0
     - the clk_fabric edge that ends the data phase
   * - CTRL write of ENABLE = 1, with CORE_RESET = 0 in the data phase and
       nothing pending after it
     - RUN = 1
     - the clk_fabric edge that ends the data phase
   * - RUN falls
     - ``bf_ready`` = 0
     - 3rd clk_core edge (4th)
   * - RUN rises
     - ``bf_ready`` = 1, if no other cause holds it low
     - 3rd clk_core edge (4th)
   * - last result beat taken, no sample accepted after it
     - IDLE = 1
     - 36th clk_core edge, then the 2nd clk_fabric edge (3rd)
   * - error sample taken from the input register
     - its error toggle changes
     - that clk_core edge, or up to 7 cycles later while the last change of
       either toggle is less than 8 cycles old
   * - error toggle changes
     - ERROR bit = 1
     - 4th clk_fabric edge (5th)
   * - transfer of one register starts
     - core and partitions hold the value, and the engine is free for the
       next transfer
     - 8th to 10th clk_fabric edge, by the phase between the clocks,
       metastability included
   * - first transfer of the reload after CORE_RESET falls starts, with no
       configuration write during the reload
     - PENDING = 0, after 70 transfers
     - 698th to 701st clk_fabric edge by the phase between the clocks, up to
       the 703rd with metastability (13.96 to 14.06 us)
   * - ``rst_fabric_n`` rises, core idle, no configuration write
     - PENDING = 0, after 71 transfers: the pending bits are set again in
       the cycle the first transfer starts, so the first register is sent
       twice
     - 711th to 714th clk_fabric edge by the phase between the clocks, up to
       the 716th with metastability (14.20 to 14.32 us)

The testbench checks the fabric-reset case against a bound of 8 clk_core
cycles from ``rst_fabric_n`` falling to ``bf_ready`` = 0.


Outcomes where requests meet
============================

Where two requests meet on one register or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - An AHB write and the transfer engine take the same register in the
       same cycle.
     - The write wins. The pending bit stays set, the value the engine
       latched is sent first, and the new value goes next.
   * - A configuration register is written again while pending (allowed only
       while ENABLE is 0, the core is idle and not in reset).
     - The write is accepted, and the latest value is the one the core ends
       with.
   * - A core reset arrives during a transfer.
     - The transfer is abandoned. After the release the reload sends all
       registers, that one included.
   * - A fabric reset arrives during a transfer.
     - The engine is reset. After the release the reset values are sent, and
       the core may or may not have taken the abandoned value before then.
   * - CTRL.ENABLE is cleared while a line is in flight.
     - The partial line is dropped without an error, and complete lines are
       finished and sent.
   * - CTRL.ENABLE is set while a register is pending.
     - RUN and ``bf_ready`` stay 0 until PENDING is 0.
   * - A configuration write directly follows a CTRL write.
     - It is checked against the ENABLE value being written. After a write
       that sets ENABLE it is refused, and after one that clears ENABLE it
       is accepted if the core is idle and not in reset.
   * - A line start arrives in the middle of a line.
     - It raises MARKER, BEAM_ORDER or both as the rules give, the old line
       is dropped, and the line start begins a new line.
   * - A write of 1 to an ERROR bit meets a new event of that kind in the
       same cycle.
     - The event wins and the bit stays set.
   * - Events of one error kind follow each other within 8 core cycles.
     - Events that wait make one change together, as given under Error
       events. A write of 1 between two changes of the toggle leaves the bit
       set by the second, and no event is lost from the sticky bit.
   * - An error event meets a reset of either domain.
     - It is ignored, within the times given under Error events.
   * - A read follows a write to the same register directly.
     - The read returns the written value.
   * - A STATUS or ERROR bit changes in the cycle a read samples it.
     - The order is free. The read returns the old or the new value.
   * - ``rst_core_n`` and ``rst_fabric_n`` overlap, in either order.
     - The order of release is free. The reload follows the later release,
       and RUN stays 0 until CTRL.ENABLE is written 1.
   * - The receiver holds ``res_ready`` low while the core drains after ENABLE
       is cleared or a fabric reset.
     - The core stays busy, so IDLE stays 0, configuration writes are
       refused and the reload waits.


Partition ports
===============

The partition ``wf_beam`` is placed four times, one for each beam. All
input ports go into flops and all outputs come from flops.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 22 47

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk_core``
     - in
     - 1
     - north
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - north
     - raw core reset, synchronized inside
   * - ``in_valid``
     - in
     - 1
     - north
     - a beat is offered
   * - ``in_ready``
     - out
     - 1
     - north
     - the partition takes a beat
   * - ``in_data``
     - in
     - 32
     - north
     - sample ``{I, Q}``
   * - ``in_first_gate``
     - in
     - 1
     - north
     - sample of gate 0
   * - ``in_first_pulse``
     - in
     - 1
     - north
     - sample of pulse 0
   * - ``in_commit``
     - in
     - 1
     - north
     - 1 for a commit beat, whose data is ignored
   * - ``cfg_valid``
     - in
     - 1
     - north
     - configuration write, one cycle, no back-pressure
   * - ``cfg_addr``
     - in
     - 7
     - north
     - configuration index
   * - ``cfg_data``
     - in
     - 32
     - north
     - configuration value
   * - ``sts_idle``
     - out
     - 1
     - north
     - no committed line waiting or in process, no beat in the input
       registers, nothing in flight, output empty. A line that is only partly
       received does not hold it at 0.
   * - ``out_valid``
     - out
     - 1
     - south
     - a result beat is offered
   * - ``out_ready``
     - in
     - 1
     - south
     - the merge takes a beat
   * - ``out_data``
     - out
     - 32
     - south
     - result beat
   * - ``out_last``
     - out
     - 1
     - south
     - beat 2 of each result
   * - ``out_first``
     - out
     - 1
     - south
     - beat 0 of gate 0 of a line
   * - ``scan_mode``
     - in
     - 1
     - north
     - scan mode
   * - ``scan_en``
     - in
     - 1
     - north
     - shift enable
   * - ``scan_in``
     - in
     - 4
     - south, west corner
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - south, east corner
     - chain outputs

The input link carries the samples of one beam in arrival order and, after
the last sample of a complete line, one commit beat. A sample with
``in_first_gate`` and ``in_first_pulse`` both 1 restarts the fill at pulse 0,
gate 0, so the samples of a dropped line are overwritten. ``in_ready`` is 0
during reset. It falls one cycle after a commit has been taken, so one more
beat can still be taken. That beat waits in a skid register until the halves
have swapped, and ``in_ready`` rises again once it has been written. The top
never sends more than 128N samples before a commit or a restart.

The partition gives the results of each committed line gate by gate, three
beats a gate. Configuration writes arrive only while all partitions report
``sts_idle``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Configuration index
     - Register
   * - 0
     - ENS_LEN
   * - 1
     - MAX_ORDER
   * - 2
     - RATIO
   * - 3
     - AMP_THRESHOLD
   * - 4
     - POWER_THRESHOLD
   * - 5
     - OUT_SHIFT
   * - 64 + i
     - BASIS[i]

The partition copies and the top's copy reset to the register reset values.
