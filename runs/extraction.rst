Extraction against sign-off (r17, r23, d32)
===========================================

The setup slack of r17 at sign-off was +1.5 ps, and the ECO stage had read
its worst paths between 80 ps worse and 85 ps better than sign-off did
(``eco.rst``). So closure was blind: a margin at the ECO did not turn into
margin at sign-off. We compared the two extractions on r17's final layout,
net by net and path by path, to find where they part.

Sign-off extracts with OpenRCX in ``openroad``, reading the final DEF, with
the kit's rules (``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``, the
same file as the platform's ``rcx_patterns.rules``), the cut resistances of
the technology LEF set on the layers, and the wire resistance of the rules.
It writes one nominal SPEF and scales capacitance through the SPEF's unit for
its corners: 1.12 at the slow corner, 0.88 at the fast one. The layout tool
has an extractor of its own, and the ECO stage used it with rules whose
capacitance was scaled by 1.12 (``flow/scale_rules.awk``) and the LEF's wire
resistance.

Nets
----

With the same rules and settings on the same layout, the layout tool's
extractor gives capacitance that differs from sign-off's on 187,889 of 190,631
nets, 9.1% more on average, from 0.91 to 2.87 times sign-off's per net. Read
from the DEF instead of its own database it gives the same figures, and its
older extraction engines give 6.4% more. ``openroad`` on the DEF with the
script above gives sign-off's SPEF exactly: every net's total capacitance
equal to the last digit.

Paths
-----

Setup slack of r17 in ``func`` at the slow corner, one session a corner:

.. list-table::
   :header-rows: 1

   * - parasitics
     - worst setup slack (ns)
   * - sign-off's run s7 (``signoff_r17.rst``)
     - +0.0015
   * - layout tool's extractor, rules x 1.12, LEF wire resistance (the ECO's)
     - +0.02
   * - layout tool's extractor, rules x 1.12, rules' wire resistance
     - +0.04
   * - layout tool's extractor, nominal rules
     - +0.174
   * - ``flow/extract.tcl`` in ``openroad``, capacitance x 1.12 (``make timing``)
     - +0.0015

The worst path at sign-off runs from the quarantine's replay job register to
lane 4's round key; the layout tool's extractor puts other paths first, so
repairing on it leaves the true worst path where it was.

Fix
---

The flow now extracts its final layout as sign-off does (``flow/extract.tcl``
in ``openroad``, ``flow/spef_corner.awk`` for the corners) and times each mode
at each corner in a session of its own (``flow/final_timing.tcl``, ``make
timing``, part of ``make flow``). On r17 these figures equal sign-off's to
within 1.6 ps in every mode and corner (worst setup and hold, slow, typical
and fast; the typical corner from the hand-off views' timing, which uses the
same extraction):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup, flow / sign-off (ns)
     - hold, flow / sign-off (ns)
   * - func
     - slow
     - 0.0015 / 0.0015
     - 0.2333 / 0.2333
   * - func
     - typical
     - 2.2720 / 2.2723
     - 0.1434 / 0.1433
   * - func
     - fast
     - 3.0261 / 3.0261
     - 0.0922 / 0.0922
   * - shift
     - slow
     - 1.3539 / 1.3539
     - 0.2333 / 0.2333
   * - shift
     - typical
     - 3.8332 / 3.8334
     - 0.1434 / 0.1432
   * - shift
     - fast
     - 5.1626 / 5.1626
     - 0.0922 / 0.0922

The repair itself can read these parasitics: the layout tool's
``repair_timing``, after ``read_spef`` of each corner, reported r17's worst
setup slack as +0.001 ns and hold as +0.092 ns, sign-off's figures. What that
gives as an ECO stage is in ``eco.rst``.

The DES revision in release 1.1
-------------------------------

The same final timing on d32, rebuilt in release 1.1 (``release.rst``),
against its sign-off run s21, at the two corners that the flow times:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup, flow / sign-off (ns)
     - hold, flow / sign-off (ns)
   * - func
     - slow
     - 0.0223 / 0.0223
     - 0.3213 / 0.3213
   * - func
     - fast
     - 2.9718 / 2.9718
     - 0.1028 / 0.1028
   * - shift
     - slow
     - 0.6287 / 0.6287
     - 0.3214 / 0.3214
   * - shift
     - fast
     - 4.7831 / 4.7831
     - 0.1028 / 0.1028

The repair rounds before it read their own extraction and differ: the last
one read +0.105 ns on d32's worst path (``des.rst``).

On the base's r23 (``eco.rst``), the final timing read +0.0544 ns of setup
in ``func`` at the slow corner and +0.1023 ns of hold at the fast one, and
sign-off (s22) +0.05439 and +0.10225 ns.
