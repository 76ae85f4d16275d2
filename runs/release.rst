Release runs (s12)
==================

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

DES revision
------------

The DES revision was not run with the release bars: its detailed routing
does not close (``des.rst``), so it has no final layout, and
``signoff/pending`` lists its routing and slack.
