=====================
Rize-WF design review
=====================

The plan was reviewed before design work by working concrete cases through it
against the requirements. R1 to R10 came from the first reading and C1 to C4
from a second one. Each finding below held for the plan as it then stood,
and each fix is part of the current design.

.. |workload| replace:: ``test=workload``
.. |odd_n| replace:: ``test=odd_n``
.. |order_switch| replace:: ``test=order_switch``
.. |stalls| replace:: ``test=stalls``
.. |drain| replace:: ``test=drain``
.. |core_reset| replace:: ``test=core_reset``
.. |fabric_reset| replace:: ``test=fabric_reset``
.. |enable| replace:: ``test=enable``
.. |errors| replace:: ``test=errors``
.. |config| replace:: ``test=config``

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
       |enable|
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
     - A gate's words are read once into a sample file, later passes read
       the file, and each MAC has a separate coefficient select. The unused
       half of the last word is masked in E.
     - |odd_n|, N = 15 and 9 after a line at 16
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
     - |drain|, and the partition's latency assertion
   * - R7
     - NUM_MACS = 3 at N = 16 needs three samples a cycle from a read port
       that gives two, so a gate took about 54 cycles against 43.
     - medium
     - After the first pass the sample file feeds the MACs, and the third MAC
       runs ahead into order 1. The first pass stays bound by the read port.
     - |workload|, if NUM_MACS is set to 3
   * - R8
     - With the sink always ready, results left in an order set by hop count
       and arbitration, and beams were told apart by side-band pins that the
       link does not have.
     - medium
     - Results leave gate by gate and beam 0 to 3, and beat 0 carries the
       blood flag, m and R0. Line acceptance is decided once at the top.
     - |stalls|
   * - R9
     - The die is 250 + 4 x 1,440 + 3 x 40 = 6,130 um wide, so the east edge
       of P3 is the die edge and its ``scan_out`` pins could not be reached.
     - high
     - The partition's scan pins are on its south edge at the west and east
       corners, and hops and chain returns run in the south band.
     - floorplan check script (pin sides), scan shift simulation through all
       five chains
   * - R10
     - With the top tree balanced at the partition clock pins, partition
       registers clocked 1.2 to 1.4 ns late at the slow corner. Hold on about
       300 boundary inputs took 17,600 to 22,100 um2 against a top budget of
       about 18,100 um2.
     - high
     - The top's tree builder takes each partition clock pin as a sink with
       the partition's insertion delay for each corner. The skew left over is
       budgeted in the specification.
     - flat timing script after the top's clock tree, and the top's
       hold-buffer share after repair. The script is not yet written.
   * - C1
     - No partition port carried the commit or drop decision. With beam 3 in
       place of beam 2 in the last gate, the beams could hold different lines
       and the merge would hang.
     - high
     - A commit beat on the partition input link (``in_commit``). A partition
       processes only a committed line.
     - |errors|, beam 3 in place of beam 2 in gate 127
   * - C2
     - ENABLE could overtake pending configuration, and after a fabric reset
       under steady traffic the core could run on old settings indefinitely.
     - high
     - The ENABLE level sent to the core stays 0 while a register is pending
       or a transfer is in flight.
     - |fabric_reset|, |config|, |enable|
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
     - sign-off crossing check, |core_reset|, |fabric_reset|

The bench runs are selected by the plusarg shown.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Content
   * - |workload|
     - several lines of all four beams at N = 16 and MAX_ORDER = 3, source
       always valid and sink always ready, measuring samples a cycle
   * - |odd_n|
     - N = 15 and then N = 9 after a line at N = 16
   * - |order_switch|
     - N = 8 and 10 with m alternating between 0 and 4, then MAX_ORDER = 0
   * - |stalls|
     - random ``res_ready`` stalls and ``bf_valid`` gaps
   * - |drain|
     - one line and then no more input
   * - |core_reset|
     - core reset alone mid-traffic, with AHB accesses during it and in the
       first cycle after it
   * - |fabric_reset|
     - fabric reset alone mid-line, with AHB accesses in the first cycle after
       it
   * - |enable|
     - ENABLE cleared and set mid-line
   * - |errors|
     - marker and beam-order errors and the recovery at the next line start
   * - |config|
     - refused configuration writes, ENS_LEN range, unmapped addresses, read
       wait states and ENABLE held while pending
