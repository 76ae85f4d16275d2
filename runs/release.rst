Release runs (s12, s14)
=======================

The release bars of the sign-off command (``signoff run ... --release``) fail
any item that is open, so a release run passes only with nothing on
``signoff/pending`` for its configuration.

Base
----

s12 ran the base's configuration with the release bars on the layout
``base``, whose final database is r17's byte for byte, with the sources of
commit ``443be59`` (the base's RTL, bench, constraints and layout scripts are
unchanged since ``c9f7610``). It took 43 minutes at ``-j 6`` beside layout
runs of the DES revision.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 874 s
   PASS  routing      6 of 6 items passed, 2066 s
   PASS  lvs          11 of 11 items passed, 2126 s
   PASS  ir           2 of 2 items passed, 2272 s
   PASS  drc          3 of 3 items passed, 2369 s
   PASS  mutants      2 of 2 items passed, 2573 s
   SIGNOFF PASS sailor_bpi: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal the README's, which come from s11 on the same layout:

.. list-table::
   :header-rows: 1

   * - figure
     - s12 (release)
     - README (s11)
   * - setup slack, ``func`` slow
     - +0.001535 ns
     - +0.0015 ns
   * - hold slack, ``func`` fast
     - +0.092153 ns
     - +0.092 ns
   * - setup slack, ``shift`` slow
     - +1.353884 ns
     - +1.354 ns
   * - throughput, latency
     - 6,549.1 Mbps, 16 cycles
     - 6,549.1 Mbps, 16 cycles
   * - synthesized cells, placed cells
     - 147,125, 189,643
     - 147,125, 189,643
   * - power, IR drop
     - 174.97 mW, 0.17% (2.06 mV)
     - 175.0 mW, 0.17% (2.06 mV)
   * - clock latency, skew, port skew
     - 3.10 ns, 0.357 ns, 0.199 ns
     - 3.10 ns, 0.357 ns, 0.199 ns
   * - lines, branches, mutants
     - 98.4%, 96.0%, 26 of 30 and 18 of 20
     - 98.4%, 96.0%, 26 of 30 and 18 of 20

s14 ran the same release bars after the DES revision's flow changes of this
round (``make signoff-revision REVISION=base SIGNOFF_ARGS="--release -j 6"``,
started at commit ``c3f8b95``). The floorplan script had changed and changed back,
so make rebuilt the base from its floorplan; its floorplan, routed and final
DEFs came out equal to r17's, byte for byte, and the equivalence, four-state, scan-shift,
floorplan and view steps ran again before the sign-off command. It took 37
minutes at ``-j 6`` beside a DES layout run.

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 255 s
   PASS  electrical   19 of 19 items passed, 572 s
   PASS  slack        42 of 42 items passed, 576 s
   PASS  drc          3 of 3 items passed, 1567 s
   PASS  lvs          11 of 11 items passed, 1574 s
   PASS  ir           2 of 2 items passed, 1709 s
   PASS  routing      6 of 6 items passed, 1878 s
   PASS  mutants      2 of 2 items passed, 2177 s
   SIGNOFF PASS sailor_bpi: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures are s12's to the last digit: setup +0.001535 ns (``func``,
slow), hold +0.092153 ns (``func``, fast), setup +1.353884 ns (``shift``,
slow), 174.97 mW, IR drop 0.17% (2.06 mV), clock latency 3.10 ns, skew
0.357 ns, port skew 0.199 ns, lines 98.4%, branches 96.0%, mutants 26 of 30
and 18 of 20 with the same six survivors.

DES revision
------------

The DES revision was not run with the release bars, which fail any open
item: its sign-off run on d28 (s15, ``des.rst``) leaves setup and one slew
pin open, and ``signoff/pending`` lists them with the floorplan check's
utilization.
