013 Clock trunk at the top
==========================

The top's clock tree was rebuilt to meet the specification's budget for boundary skew (Rize-WF
specification, Hierarchy clock balance), which run 011 missed. It was designed on the netlist,
constraints and partition views of run 011 (two MACs), runs a to g below, and then built on the
one-MAC outline, runs h to k. Every run here went from the netlist to GDS at four threads, and each routed top was
judged by sign-off's slack, electrical, clocks, sdc and constrained checks and by the flat
timing and skew scripts. For the flat runs the partition's netlist and parasitics came from a
sign-off slack run on its final layout of run 011, which read the same +0.790 ns setup and
+0.046 ns hold.

The stock tree
--------------

Run 011's tree was built again first, and its final DEF gave the same boundary skew as the
record (0.331 ns slow, 0.213 ns fast). The tree builder took clk_core with 1,551 registers and
the four partition pins as sinks::

   [INFO CTS-0018]     Created 562 clock buffers.
   [INFO CTS-0017]     Max level of the clock tree: 24.
   [INFO CTS-0102]  Path depth 15 - 24
   [INFO CTS-0901]  Latency 2248.1 - 3622.7 ps, skew 1374.5 ps, largest slew at a register 94.0 ps, wire 55352 um

The buffers were 417 buf_2, 65 buf_4, 46 buf_8 and 34 buf_16. The levels come from the
partition pins, which the builder reaches 1.31 to 1.33 ns ahead of the registers at the slow
corner, so it pads every register branch with buffers. The trunk has no shape along the strip.
The pin of P2, 650 um from the clock port, is reached through 15 buffers at x = 3,660, 3,080,
2,178, 1,534, 1,954, 2,883, 3,336, 3,792, 4,076, 4,057, 4,343, 4,335, 3,433, 3,888 and 4,307 um,
about 7 mm of wire. The south band is fed from the west end (x = 218 um) round partition 0. The
trunk nets are routed at minimum width on Metal3 and Metal5, up to 2,165 um a net.

On the placement estimate the tree looked balanced: the registers lay within 52 ps of each other
(midway between early and late) and the flat skew script read 0.098 ns slow and 0.118 ns fast.
Routed and extracted by sign-off, the top's boundary registers spread over 0.53 ns at the slow
corner (3.94 to 4.47 ns), and the latency was 3.93 ns. The spread comes from the long
minimum-width trunk wires, whose routed delay the estimate does not foresee.

The trunk
---------

The new tree is built by the hooks of the top's clock tree and routing stages, in five steps:

- The partition clock is the clock whose source net reaches the partitions. Other clocks
  (clk_fabric) are first built by the tree builder from their sources, with the partition clock
  deleted and read back with the constraints, so that their gated branches stay balanced.
- From a buf_16 at the clock port, two H-trees of buf_16 run in the middle row of the north band,
  one to a driver beside each partition clock pin and one to a site above each pin. Nodes stand
  midway over the pins below them, repeaters at most 900 um apart, with a rule of double width
  and spacing on Metal2 to Metal5. Each site feeds taps along its stretch of the band, at most
  450 um apart, and drops in the nearest channel or the west end to a buffer in the south band,
  which feeds the south taps. Registers join the nearest tap, and the tree builder grows the 21
  regional trees from the taps alone.
- After the tree, each tap and each pin driver heads a group. A tap's time is the mean late
  arrival at its registers, a pin's the pin's arrival plus the partition's max_clock_tree_path
  at the pin's slew from the view of that corner, times the late derate. Chains of buffers ahead
  of each head bring all groups to one target at each corner. A chain is plain buf_2 stages with
  buf_4, buf_8 or buf_16 at every other stage, and its model (plain stage 0.102 ns slow,
  0.044 ns fast) is measured on the first group. The corners are weighted by the budgets, and
  the delay that every tap needs goes into plain stages ahead of the register trunk, so that
  paths between the top's registers share it.
- The chains are planned from the measured times and legalized until the plans stand (round 4).
- After detailed routing the design is extracted as sign-off extracts it (cut resistances of the
  LEF, capacitance times 1.12 at the slow and 0.88 at the fast corner), the chains are planned
  again with the model of the balance, the changed stages are legalized with every other cell
  locked, and the changed nets are routed again, in two rounds.

Runs
----

The boundary skew is that of the skew script on the routed top with sign-off's parasitics.

====  ================================================  ===============  =================  ================
run   tree                                              boundary skew    sign-off setup /   flat setup /
                                                        slow/fast (ns)   hold (ns)          hold (ns)
====  ================================================  ===============  =================  ================
a     stock (run 011)                                   0.331 / 0.213    +0.475 / +0.062    +0.448 / +0.039
b     trunk, pins in the tap nets                       not routed       not routed         not routed
c     trunk and regional trees, no chains               not routed       not routed         not routed
d     chains, one move a group at a time                0.306 / 0.151    +0.241 / +0.069    +0.144 / +0.045
e     planned chains and trim, one trunk                0.167 / 0.079    -0.008 / +0.082    -0.124 / +0.025
f     two trunks and common delay                       0.131 / 0.088    +0.774 / +0.082    +0.492 / +0.021
g     as f, stages legalized in the balance             0.148 / 0.077    +0.944 / +0.064    +0.492 / +0.003
====  ================================================  ===============  =================  ================

- b: the builder kept each pin's insertion delay within its tap, but balanced no tap against
  another: the register latencies of the four taps were 1.71, 1.82, 2.50 and 2.98 ns, and the
  pins came out 1.05 to 2.28 ns ahead of the registers at the slow corner.
- c: the regional trees reached their registers 0.24 to 0.45 ns after their taps, and the pins
  came out only 0.57 to 0.63 ns ahead of the registers.
- d: the greedy moves stopped at 0.46 of the budget. Its first routed layout had moved the clock
  port onto a net of another name, which the netlist writes apart from the port, so that the top's
  registers had no clock. The flat script showed it (no clk_core register), and sign-off's slack
  alone did not.
- e: setup failed on u_dist.u_west_centre.skid_valid to out_data[33], whose registers hang on
  taps of two sites with 1.5 ns of chain each: the clock reconvergence credit was 0.035 ns, and
  the derates on about 3 ns of separate clock path took 0.28 ns.
- f and g: four plain stages (0.41 ns) go ahead of the register trunk; the south taps, whose
  drops add about 0.4 ns, leave no room for more. In f the chains were timed before they were
  legalized. In g they are timed after, with the trunk fixed in place, and the hold buffers fell
  from 108 to 57 at the tree and from 478 to 233 after global routing.

Run g is the final one::

   clock balance: worst group 0.29 of the budget
   clock trim, round 0: worst group 1.46 of the budget
   clock trim, round 1: worst group 0.31 of the budget
   clock trim, round 2: worst group 0.20 of the budget

==========================================  ==================  ==================
figure (sign-off parasitics)                run a (stock)       run g
==========================================  ==================  ==================
clock latency, mean, slow / fast (ns)       3.93 / n/a          3.107 / 1.428
clock skew, sign-off (ns)                   0.50                0.163
top register spread, slow / fast (ns)       0.53 / 0.28         0.088 / 0.047
partition pins, late, slow / fast (ns)      n/a                 1.78-1.82 / 0.84-0.87
boundary groups over budget, slow / fast    153 / 146 of 481    0 / 0 of 481
clock slew, typical (ps)                    68.4                68.5
clk_core clock buffers                      562                 480
hold buffers, share of cell area            815, 1.96%          233, 0.56%
global route overflow (tracks)              697                 780
router violations, antenna violations       0, 0                0, 0
==========================================  ==================  ==================

The register spread of run a is that of the boundary registers. The 480 buffers of run g are 50
buf_16 of the trunk, drops, taps and pin drivers, 157 chain stages (117 buf_2, 13 buf_4, 17 buf_8,
10 buf_16) and 273 buffers of the regional trees. The whole top ran in 1 minute 17 seconds.

At the tree and after global routing the flow's own timing read +1.514 and +1.162 ns of setup at
the slow corner and +0.050 and +0.051 ns of hold at the fast one (run a: +0.630 and +0.331, +0.052
and +0.053).

What limits it
--------------

The worst groups are top registers late against partition registers. The partition's own port
registers spread over 0.100 ns at the slow corner and 0.072 ns at the fast one within each copy.
The view's max_clock_tree_path, which the top aims at, stands at the late end of that spread at
the fast corner (about 0.67 ns derated, against 0.598 to 0.672 ns behind the pin) and 0.05 to
0.15 ns above it at the slow corner. At the fast corner 0.07 ns of the 0.1 ns budget is therefore the partition's,
and run g keeps 0.023 ns. A chain also adds 2.3 times as much delay at the slow corner as at the
fast one and the partition's insertion delay 2.27 times, while the drops and trunk wires scale
less, so the groups cannot all meet both targets: the trim leaves 0.20 of the budget.

Not met or not checked
----------------------

- The flat hold at the fast corner is +0.003 ns, on the input port bf_data[28] into
  u_dist.skid[28]. Flat timing takes the ports' mean clock arrival over the partitions' registers
  too, which lie earlier than the top's. Sign-off on the top reads +0.064 ns.
- The targets on the stages 4_cts and 5_1_grt read 0.212 / 0.238 ns and a hold of -0.083 ns
  (3 ends). Their parasitics, written from a new session, price clock nets at set_wire_rc -clock
  (2.49 ohm/um): a drop reads 1.79 kohm there against 0.19 kohm extracted on TopMetal1. These
  stages are no measure of this tree, and it was judged on the routed top.
- The trunk leaves Metal5 for Metal4 at every TopMetal1 supply stripe (74 um), round the via
  stacks at the rails, so a 1.8 mm trunk net reads about 2 kohm. The trim makes up for it.
- The whole sign-off, DRC and LVS were not run on the layouts of runs a to g.

On the one-MAC outline
----------------------

The same scripts then built the top of the one-MAC design (strip 6,838.08 x 1,519.56 um, the
partition of run 012 with its metal fill, channels of 36.00 um) without change. Before that, the
stock tree on this outline had failed sign-off's electrical check and the shift-mode removal,
which were fixed first (commit de60d32):

- ``scan_mode`` reached the reset bypass muxes of all five regions through one port buffer, with
  3.0 ns of slew against 2.51 ns at the slow corner, since repair takes nets under case analysis
  as constant. Its case analysis is now lifted for the repair of the case-analysis ports.
- ``rst_core_n`` into the capture flop of the core-reset level missed removal in shift mode by
  up to 69 ps; that flop takes the reset asynchronously in every mode, and the shift constraints
  now give it the functional mode's hold exception, with the reason.
- The rows that reach the east die edge end two sites short, since the wells of the end cells
  reached 0.24 um past the outline.

Each run below is judged as before, on sign-off's parasitics (a sign-off run of parasitics,
electrical, slack and clocks) and the flat timing and skew scripts, functional pins only.

====  ================================================  ===============  =================  ================
run   change                                            boundary skew    sign-off setup /   flat setup /
                                                        slow/fast (ns)   hold (ns)          hold (ns)
====  ================================================  ===============  =================  ================
h     planned tree, repair margins of 10%               0.145 / 0.074    n/a                +0.358 / +0.055
i     repair margins of 20%                             0.177 / 0.105    +0.021 / n/a       -0.080 / +0.029
j     repair on routed wires extracted as sign-off      0.177 / 0.105    +0.368 / +0.072    +0.268 / +0.052
k     fast corner planned at 0.08 ns                    0.171 / 0.091    +0.919 / +0.056    +0.760 / +0.034
====  ================================================  ===============  =================  ================

- h: sign-off's electrical check failed on one inv_1 driving over the band, 300.4 fF against
  its limit of 300. The flow's Liberty gives lower pin capacitances than sign-off's copy, and
  sign-off takes the extracted capacitance 1.12 times at the slow corner, so a margin of 10% was
  too little.
- i: with 20% the load passed, but a configuration path of slow edges (``u_cfg_xfer.cfg_data[32]``
  to ``u_dist.last_pulse[3]``, a buf_1 driving 0.16 pF and a buf_2 driving 0.41 pF) kept only
  +0.021 ns at sign-off and -0.080 ns in flat timing, while the flow's own extraction read
  +0.497 ns. One boundary pin, ``u_beam1/out_ready``, read 0.105 ns at the fast corner.
- j: the repair on routed wires now extracts as the clock trim does, with the capacitance scaled
  per corner, and keeps 0.15 ns of setup, since flat timing reads the kit's Liberty and read
  0.1 ns less than sign-off there. It saw -0.101 ns, routed 163 nets again and left +0.246 ns.
- k: a tap's registers spread about the tap's mean, so the fast budget is planned 20 ps inside
  the specification's. No functional pin is over either budget.

Sign-off of run k
-----------------

The top of run k (flow of commit 5a63d73, holding the partition of run 012 with its fill) was
signed off whole at ten jobs with ``--record``::

   SIGNOFF PASS rize_wf: 30 passed; not applicable: frozen, rebuilt, faults, record

==========================================  ==================  ==================
figure                                      run 011 (two MACs)  run 013
==========================================  ==================  ==================
setup WNS, func slow (ns)                   +0.475              +0.919
hold WNS, worst corner and mode (ns)        +0.062              +0.056
clock latency at the port registers, slow   3.93                3.10
clock latency at the port registers, fast   n/a                 1.40
port register skew, clk_core, slow (ns)     n/a                 0.031
clock slew, typical (ps)                    68.4                58.4
static IR drop, VSS                         0.070%              0.075%
cells after synthesis                       11,387              11,387
placed cells                                16,347              15,854
standard-cell area (um2)                    317,894             319,721
global route overflow (tracks)              697                 528
power, workload, with the partitions (mW)   105.5               81.7
lines, branches covered                     99.8%, 99.1%        99.8%, 99.1%
mutants caught, all and control             90%, 95%            90%, 90%
==========================================  ==================  ==================

The latencies are the sign-off command's mean arrival at the top's clk_core port registers.

The project's own checks then ran on the signed-off files (``make flat-timing flat-timing-hold
check-targets scan-shift reset-check``), and all passed::

   flat timing: run final
     worst setup 0.760 ns, worst hold 0.034 ns, limit 0 ns
   flat timing: run 4_1_pre_repair_hold_setup_wf_beam_final
     worst setup -0.986 ns, worst hold -0.231 ns, limit 0 ns
   utilization 52.5%, limit 52% +/- 1 points (51 to 53%)
   channel u_beam0 to u_beam1: 36.00 um, limit 40 um (the same for the other two)
   hold buffers 0.41% of standard-cell area, limit under 10% (partition)
   hold buffers 1.35% of standard-cell area, limit under 8% (top)
   worst boundary skew 0.091 ns at u_beam1/out_ready, functional pins, budget 0.1 ns: 0 of 453 pins over
   worst boundary skew 0.171 ns at u_beam2/out_ready, functional pins, budget 0.2 ns: 0 of 453 pins over
   check_cell_list: PASS, every instance is on the approved list (both levels)
   SCAN SHIFT PASS: 4 chains (partition), 5 chains (top)
   RESET CHECK PASS: control outputs known from 4 fabric cycles into the reset to 1520 after it

The stage before the top's hold repair is reported only; its misses are the ones that repair
then closed.
