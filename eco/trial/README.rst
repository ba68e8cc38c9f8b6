ECO trial notes
===============

Release 2.1 of the full-rate derivative carries spare clusters, so that a late functional fix can
be made in metal only. We keep one trial change for each level, to exercise the path from a
changed RTL to a spare-cell patch. The release RTL stays frozen: each trial is a unified diff
against ``rtl/``, and ``make VARIANT=fr trial-rtl`` applies both to a copy in
``build/fr/trial/rtl``. The design files ``designs/wf_beam_fr_trial.json`` and
``designs/rize_wf_fr_trial.json`` take their own level's patched files from there and every other
file from ``rtl/``, so each trial runs alone.

Trials
------

Both trials keep their level's ports, reset to the released behaviour, and are enabled only by
values that the locked testbench never writes.

=========  ==========================================  ==========================================
Level      Change                                      Enable
=========  ==========================================  ==========================================
wf_beam    RATIO bit 31 (``amp_test_off``) takes the   A RATIO write on the configuration port
           amplitude test out of the blood flag, so    with bit 31 set. The top sends bits 15:0
           the flag comes from the power compare       of RATIO alone, so the bench cannot set
           alone (``gate_amp_low``)                    it
rize_wf    OUT_SHIFT bits 9:8 mask the marker error    An OUT_SHIFT write with bit 8 or 9 set.
           (bit 8) and the beam-order error (bit 9)    The bench writes OUT_SHIFT with 0, 3, 4,
           before they reach ERROR. The bits are       5, 9 and 0x35 only
           write-only                                  
=========  ==========================================  ==========================================

The masks are write-only because reading them back would put the read multiplexer of two
``ahb_hrdata`` bits into the change. OUT_SHIFT reads as before, so the locked bench's reads of the
unused bits still return 0.

Tests
-----

``tb/trial/wf_beam_trial_tb.sv`` drives the partition alone. It sets AMP_THRESHOLD to its highest
value and sends four lines of 16 pulses: every gate must be flagged with the amplitude test on,
none with RATIO bit 31 set, every gate again with POWER_THRESHOLD at its highest value, and every
gate once bit 31 is cleared. ``tb/trial/rize_wf_trial_tb.sv`` drives the top over AHB and the
beamformer link. It raises each error alone with a broken line start and reads ERROR with no mask,
with each mask and with the masks cleared.

``make VARIANT=fr trial-bench`` runs both benches on the trial RTL, where they must pass, and on the
release RTL, where they must fail on their own check. ``make VARIANT=fr trial-locked`` runs the
locked testbench with every plusargs line of each trial design file.

Patch derivation
----------------

``make VARIANT=fr trial-eco-LEVEL`` resynthesizes the trial RTL into ``build/fr/trial/LEVEL/synth``
with the project's synthesis settings and runs ``scripts/eco/derive_patch.py`` on that netlist and
the routed release DEF (``build/fr/LEVEL/final/LEVEL.def``). It writes ``LEVEL.eco.json``, the patch
for the ECO stage, and ``LEVEL.eco.txt``, its report. Both are generated and must not be edited.
The net names in a patch belong to the DEF that it was derived from, so the patch is derived again
from the layout that the stage will change.

The script works as follows:

- Every net of both netlists gets a word of 4,096 random patterns over the register outputs, the
  inputs and the macro outputs, keyed by the register names of the synthesis records, with
  ``scan_en`` and ``scan_mode`` at 0.
- A register of the trial netlist is changed when its D word differs from that of the same
  register in the layout, and new when the layout has no register of its name. The list beside
  each patch (``LEVEL.changed``) holds the registers that the change is meant to touch, and the
  script stops when the two differ. A changed output port stops it too.
- The fan-in cone of each changed register is cut at every trial net whose word, or its
  complement, is that of a net of the layout, register outputs and inputs among them. The cut can
  land on an internal net, such as a clock gate's enable. An input port's own net is taken only
  where no other net carries its word, so the cut lands behind the port buffer. A match over random
  patterns is no proof, which the sign-off equivalence check supplies.
- Each cone gate maps onto the spare types, pin for pin where the kit's function matches a spare
  master, otherwise through its Liberty function. Buffers become wires, and a tri-state or
  sequential cell stops the script.
- A new register takes a spare flop of its clock whose reset net carries the register's own
  reset. Its cluster's clock gate enable goes to the cluster's tie-high net, or to the enable of
  the clock gate that clocks the register in the trial netlist.
- Spares come from the nearest cluster that holds the whole change, counted from the mean position
  of the changed registers and the drivers of the cut nets. When no cluster holds it all, the
  script takes the nearest free cell of each type.
- The patch is checked for its rules: it touches no clock net, no ``CLK``, ``SCE``, ``SCD``,
  ``RESET_B`` or ``SET_B`` of a flop and nothing but ``GATE`` of a clock gate, loads no input
  port's net ahead of its buffer, and every new net has one driver and a load. It is then applied to a copy of the layout's connectivity, and every
  register's D must simulate as in the trial netlist.

``--check FILE`` runs the last two checks on a given patch. ``--taken FILE`` lists spares used by
earlier patches. ``eco/LEVEL.blocked``, where it exists, lists spares of the release layout that a
patch must not use, because the router reaches their pins only by moving wires of other nets, which
the ECO stage does not allow. ``make VARIANT=fr trial-eco-test`` shows the script failing on four
bad inputs: a cone gate made tri-state, every spare flop taken, a patch with a multiplexer's data
inputs swapped, and a patch that joins a spare's input to a data input port ahead of its buffer.

Derived patches
---------------

From the trial netlists and the release 2.1 DEFs in ``build/fr`` of the time:

=========  ================================  =====================  ========  ===================
Level      Registers                         Spare gates            Flops     Cluster
=========  ================================  =====================  ========  ===================
wf_beam    ``gate_amp_low`` changed,         1 nor2, 2 mux2, 1 inv  1         c07, 619 um from
           ``amp_test_off`` new                                               the change
rize_wf    ``marker_change``,                2 nor2, 2 mux2, 2 inv  2         w3, 323 um from the
           ``beam_order_change`` changed,                                     change, since w2 is
           ``error_mask[1:0]`` new                                            blocked
=========  ================================  =====================  ========  ===================

In the partition, the flops of 14 of the 19 clusters have their reset on the tie-high net of a
design flop without reset, since insertion takes the reset of the nearest flop on the clock's root
net. Only c07, c10, c15, c17 and c18 have flops on the synchronized reset, so the partition's
trial goes to c07, 619 um from the change, where the stated distance for flops is 400 um.
