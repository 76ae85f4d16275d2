The mends of release 1.2's port faults (r24 to r26, d33 to d43, s24 to s26)
===========================================================================

Verification of release 1.2 at the ports found eight faults, each held in
both revisions but the last: a held PDU whose flow stopped in its middle
never timed out and blocked the quarantine's ring for every flow, a BIND
leaked a held PDU still arriving, an ingress reset inside a pushing edge
could split the FIFO's write index, an ingress reset gave no ``TRUNCATED``
to a burst cut at the pins that the parser had not reached, and dropped the
rest of a beat in use, the segment right behind one that completed a
replayable PDU was not held, AES PDUs of 18 to 22 bytes took 17 and 18
cycles, and the base's close after the end of a frame's header burst carried
the frame's full fields. Each got a test that failed on release 1.2 first
(``4655f4b``), then the mend in the base's RTL (``e4eb627``) and in the DES
revision's patch series (``79451f8``). Both revisions were then laid out
again from synthesis, since the mends touch the FIFO, the parser and the
quarantine.

Layouts of the first mended RTL
-------------------------------

r24 (``e4eb627``, in a scratch checkout) read +0.06 ns of worst slack at
global routing with no gcell edge short, and was stopped in detailed routing
when the FIFO changed: its unit bench had found a cut formed under the core's
own clear request after a core reset shorter than the minimum (``afed9a1``).
d33, the DES revision at ``e4eb627``, passed global routing and was stopped
in detailed routing for the same change.

d34, the DES revision at ``afed9a1``, failed global routing with 33 gcell
edges short, all the worst of them vertical: at the top of the south-east
pocket (2822, 691 um, 153% of what detailed routing can fill), where lane 4's
results come down to egress beside the egress pins, along the east edge
above it, at the west mouth of bank 1's channel and at the west column's top
(518, 1512 um). The router's rip-up rounds ended at 47, 38 and 33 edges short
at rounds 21, 26 and 30; d35, with 60 rounds allowed, took the same steps and
stopped at the same 33, because the router leaves its rip-up rounds at round
21 for rounds that give up non-default rules.

Global routes of d34's placement alone, at 4 threads, gave 25 edges short
with Metal2 derated by 0.65 (failed), 23 with 0.60 (closed) and 31 with 0.55
(failed). d36, the flow at 0.60 and 8 threads, failed with 28; d37 and d38,
with the lanes' east gap at 100 and 120 um, failed with 25 and 46, the worst
place moving to the band's south edge and the west column. Every variant
ended within a few tens of edges of closing, so the placement, not a
setting, was at its limit. r25, the base at ``afed9a1``, passed global
routing, but its detailed routing still had 104 violations after seven
rounds and 132 after eight, at the same two places: 51 at the pocket's top
and 37 at the west column's top.

The cause in the west column
----------------------------

The west column under the ingress pins, 420 um wide, held 20,196 cells at
93% density in d34: the FIFO's storage, the quarantine's descriptors, the
parser and the west edge of lane 0. The mends had added about 1,800 cells
there, 1,500 of them in the FIFO, which copied a cut burst's first beat
through a second read port over all 16 slots into an 82-bit register, and
the parser's choice between that register and the head. Both went
(``5385826``): at an ingress clear the read side now moves its pointer to
that beat, with the write side stopped, and shows it at its head until the
parser pops it, and only then clears. The walk over the dropped beats then
reached the read pointer's input and was, by synthesis's estimate, the
block's worst path (1.43 ns over the period), so the slots' end bits are now
put in order by a rotation, searched in parallel and registered, and the
clear acts a cycle later (``054c7c4``).

.. list-table::
   :header-rows: 1

   * - netlist
     - base cells after synthesis
     - DES cells after synthesis
   * - release 1.2
     - 147,125
     - 161,495
   * - ``afed9a1``, beat copied out
     - 148,606
     - 163,608
   * - ``054c7c4``, beat shown at the head
     - 148,451
     - 162,663

On ``054c7c4`` the base's global route (r26) closed with no gcell edge
short. The DES revision's stayed at the limit, its worst place always the
passage down to egress between the key table's east end and the east edge
(2822, 705 um, 151 to 156% of what detailed routing can fill), which all
the lanes' results and the egress pins' wires cross:

.. list-table::
   :header-rows: 1

   * - run
     - Metal2 / Metal4 derating
     - global route
   * - d39
     - 0.65 / 0.15 (the base's)
     - failed, 1 edge short
   * - d40
     - 0.60 / 0.15
     - first route closed; failed after repair_design (GRT-0232, 0.6 tracks a crowded gcell)
   * - d41
     - 0.55 / 0.15
     - failed, 1 edge short
   * - d42
     - 0.60 / 0.10
     - closed through both repairs; stopped, to be run from the committed settings
   * - d43
     - 0.60 / 0.10 (``eco/des/config.mk``)
     - closed, as d42; taken to GDS

The DES revision's layout settings therefore keep 40% of Metal2 and 90% of
Metal4 for global routing, against 35% and 85% in the base, as they already
kept 60% of Metal3.

Sign-off of the base (s24 to s26)
---------------------------------

s24, the whole command on r26 with the release bars, failed two checks:

.. code-block:: text

   FAIL  crossings    6 of 7 items passed, 271 s
     fail synchroniser/u_ing_fifo.write_gray: ... logic between stage 1 (u_ing_fifo.u_write_pointer_sync.stage1[0])
          and u_ing_fifo.u_write_pointer_sync.stage2[0] takes u_ing_fifo.cut_given, u_ing_fifo.cut_waiting,
          u_ing_fifo.drop_checked and 5 more (a clear or an enable goes under gated_by)
   FAIL  record       17 of 18 items passed, 0 s
     fail excepted_endpoints: 7538, recorded as 7466 (within 0.02)

The clear of the write pointer's synchronizer on the read side now waits,
in its own clock, while the parser finishes a begun beat and takes a cut
burst's first beat, so it takes the FIFO's read_answer, cut_given,
cut_waiting, drop_checked and drop_open and the parser's byte offset.
They are listed under the crossing's gated_by, and the check passed alone
(s25). The record check compared the base with s14's figures, taken before
the mends, and the count of endpoints under exceptions had moved by 2.1%.
s26 ran every check with ``--record``, which a release run
refuses; nothing is open in the base's configuration, so its checks are
those of the release bars:

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 333 s
   PASS  slack        42 of 42 items passed, 772 s
   PASS  drc          3 of 3 items passed, 2874 s
   PASS  mutants      2 of 2 items passed, 3088 s
   SIGNOFF PASS sailor_bpi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The other checks, all PASS, are left out. s26 took 52 minutes at ``-j 6``
beside the DES layout and the CI run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (s22, r23)
     - mended (s26, r26)
   * - setup slack, ``func`` slow
     - +0.05439 ns
     - +0.05116 ns
   * - hold slack, ``func`` fast
     - +0.10225 ns
     - +0.09691 ns
   * - setup slack, ``shift`` slow
     - +1.3516 ns
     - +0.9103 ns
   * - cells after synthesis
     - 147,125
     - 148,437
   * - placed cells
     - 189,833
     - 193,756
   * - cell area, floorplan check
     - 2.538 mm2, 58.44%
     - 2.573 mm2, 59.25%
   * - power on the workload
     - 175.0 mW
     - 177.3 mW
   * - static IR drop
     - 0.17%
     - 0.18% (2.14 mV)
   * - clock tree at typical
     - latency 3.10 ns, skew 0.357 ns, slew 75 ps
     - latency 3.00 ns, skew 0.561 ns, slew 65 ps
   * - mutants, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 17 of 20

The flow's final timing on sign-off's extraction read +0.0512 ns of setup
and +0.0969 ns of hold, as s26 did. Of the base's layout stages, the ECO
(5_4_eco) read +0.043 ns on its own extraction and useful skew (5_5_uskew)
took it to the figures above.

Release bars on the base (s27)
------------------------------

s27 ran every check on r26 with ``--release`` at 31d0f25: SIGNOFF PASS,
30 passed (frozen, rebuilt, levels and faults not applicable), crossings
7 of 7 and record 18 of 18 among them, 66 minutes at ``-j 6`` beside the DES
layout. Its figures equal s26's. s28 ran only design, bench, coverage and
mutants at 0b7ddbf, whose quarantine case meets a stale abort at
descriptors 0, 10 and 15: the command's mutant 98 sits in descriptor 10's
copy of the unrolled loop and is now caught (control 18 of 20, all 26 of 30).

The DES revision
----------------

d43's global route closed through both repairs. Its detailed routing took
111 minutes and left 13 violations, which the ECO's reroute closed. On
sign-off's extraction the layout then missed by 0.66 ns on recovery checks
from the scheduler's reset synchronizer, whose flops stood at the east edge
1.9 mm from their bypass mux behind 3.9 ns of repeaters. 5_7_electrical
also failed once with 53 router violations after four calls in the corner
west of bank 1.

d44 is d43's route with these stages (3bd7d22): 5_6_reset moves the
scheduler's synchronizer beside its mux and removes the chain, the
electrical repair calls the router up to eight times, and 5_13_reset does
the same for the key table's synchronizer, whose clock the later clocks had
delayed by two cells (-0.67 ns at 5_12_electrical). The relocation of the
parser's end count (5_13_relocate, last run at 31d0f25) is left out, since
on d44's placement it took those paths from -0.01 to -4.47 ns and the routed
repair could not buffer them. A sizing stage on sign-off's parasitics was
tried after 5_13_reset: it changed no cell and left four open nets, so it
is not in the flow.

.. list-table::
   :header-rows: 1

   * - stage of d44
     - setup WNS, slow (ns)
     - TNS (ns)
     - worst group
   * - 5_6_electrical
     - -0.663
     - -16.61
     - scheduler reset recovery
   * - 5_9_eco
     - -0.244
     - -1.04
     - lane ready into the next lane's clock gates
   * - 5_12_electrical
     - -0.669
     - -64.72
     - key table reset recovery
   * - 6_final (after 5_13_reset)
     - -0.2445
     - -1.05
     - lane ready into the next lane's clock gates

The figures are the flow's final timing script on flow/extract.tcl's SPEF.
6_final reads +0.0995 ns of hold (fast), +1.018 ns of setup in ``shift``,
and no router violation. The ten paths left are a lane's ready register into
the clock gates of the next lane (-0.24 to -0.02 ns), which the routed repair
reads as met on its own extraction, the parser's end count (-0.010 ns) and
the scheduler's last-lane register (-0.001 ns). No sign-off run was made of
d44, and its own checks (equivalence, scan shift, floorplan, views) were not
run on it.
