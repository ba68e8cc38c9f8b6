007 Surviving mutants at both levels
====================================

The mutant check passed at both levels, but left five survivors at the top and four in the
partition, where the partition's mutants are placed in beam 0 of the top-level bench. We applied
each survivor by hand to a copy of the RTL, repeated all ten bench runs with it and compared
``bf_ready``, the ``res_*`` outputs and the AHB outputs in every cycle with the unchanged design.
Three more stimuli aimed at the reset survivors were compared the same way: a core reset asserted
in the cycle in which beam 3's ensemble energy is valid, a second core reset one cycle after the
first is released, and a start with every register at one.

No output differed in any cycle, and for each survivor the structure shows why no input at the
ports can make one differ. We therefore added no test, and the bench stays at ten runs. The table
gives the reasons.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Survivor
     - Why no output can differ
   * - Top: ``u_beam1`` reset synchronizer, first flop stuck at 1
     - Partition 1 leaves reset one edge before the others and the top. Every top register that
       reads a partition output is still in reset on that edge, and with idle inputs the extra edge
       takes the partition to the state it reaches one edge later anyway. Its one free-running
       counter feeds only the latency assertion.
   * - Top: beam 0 residual entry 13, bit 7 of Q set when a write meets the load
     - The branch needs the residual load and a reconstruction write in the same cycle. On the slot
       schedule (Rize-WF specification, Slot schedule) a gate's load comes at edge k + 2N + 5 and
       the previous gate's last write by k + 6, with N at least 8. Coverage lists the branch as
       unreached, and an assertion guards it.
   * - Top: broadcast source valid inverted
     - The broadcast repeats the last register sent in almost every cycle, with the value the core
       copies already hold. After a core reset it repeats index 0 with data 0, so the partitions
       hold ENS_LEN = 0 while idle, but the reload sends ENS_LEN first and RUN stays 0 until the
       reload is done.
   * - Top: beam 3 energy valid without reset
     - It loads from two reset registers on every edge, so it is 0 from the first edge in reset.
       Before that edge it reaches only the order selector's registers, which are held in reset,
       and two data registers that the next gate's energy reloads before they are read.
   * - Top: beam 1 macro 1 enable stuck at 1
     - Macro 1 reads its last address in idle cycles, and its read data register takes each such
       word. The memory is not written, and the sample file takes a word only on the edge that
       holds the requested read, which the extra reads leave as it is.
   * - Partition: lane 0 residual index without reset
     - It loads a reset register on every edge and is read only with its valid bit, which keeps its
       reset.
   * - Partition: autocorrelation idle ignores the result register
     - A gate in the result register is still outstanding in the slot sequencer, so ``sts_idle`` is
       0 either way.
   * - Partition: lane 1 partial sum written on its last product alone
     - The extra writes fall on the last products of reconstruction passes. Each projection pass
       writes both partial sums at its own last products, one or two cycles before they are
       combined, and no other last product falls in between.
   * - Partition: order count of the autocorrelation stream taken in every cycle
     - It is read only when the gate's lag sums are complete. The order count next changes at the
       following gate's order 0 decision, which came at least 3 cycles later (N = 8, and 7 cycles
       at N = 16).

The partition survivors are seen through the top, which keeps the partition's interface rules:
configuration arrives only while every partition is idle, and N is 8 to 16. The last one would
show on a partition driven directly with a smaller N.

==================  ==================================  ==================================
draw                before                              after
==================  ==================================  ==================================
rize_wf, all        27 of 30 caught, 2 equivalent       27 of 30 caught, 2 equivalent
rize_wf, control    18 of 20 caught, 3 equivalent       19 of 20 caught, 3 equivalent
wf_beam, all        27 of 30 caught, 1 equivalent,      27 of 30 caught, 1 equivalent,
                    1 set aside                         1 set aside
wf_beam, control    19 of 20 caught, 1 equivalent       19 of 20 caught, 1 equivalent
==================  ==================================  ==================================

The top's draw moved between the two runs because the distribution and merge RTL changed. The
macro enable survivor was replaced by a mutant proved equivalent, and the other four survived
again. The bench itself changed only in that both resets now fall after time zero. The ten runs
take 18.9 s in Verilator together and pass in the four-state simulator.

The reasons above are arguments, backed by simulation of the bench's own stimuli and the three
added ones, and not proofs. The check's own proof did not finish on these mutants within
its time. The partition survivors were examined in beam 0 only, where the check places them.
