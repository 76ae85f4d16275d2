Channels and the wires that cross SRAM rows (r0, p1, t1 to t7)
==============================================================

The first floorplan (r0) failed global routing after the clock tree. Its
congestion table ended

.. code-block:: text

   Total          3337351       1923502           57.64%            12 / 18 / 75299

and 26,444 gcell edges had no free track left. The router named the crossing
of bank 1's row of three as the tightest cut: 1,844 nets against 1,386 tracks
(the messages are quoted in ``tools/README.rst``).

The congestion map of its placement (``r0_congestion.png``, horizontal edges
left, vertical right) shows where: the vertical edges over the SRAM rows are
white, and the channels and the corridor south of the key table are red.

.. image:: r0_congestion.png

Counting the nets that cross the line through bank 1's row of three gave the
cause. Of 1,436 nets in t2, 814 had every pin within the row's own span, so
the router could only reach the other side by a detour of up to 2 mm through
the strip west of the row, or not at all. They were of three kinds:

- The write data of macros 1 to 4 is the same function of the parser's word
  in both banks, and synthesis builds it once, so one gate drove an SRAM in
  each bank, straight above one another (``_047245_`` drove ``A_DIN[4]`` of
  ``u_bank0_ram1`` and ``u_bank1_ram1``).
- The context store's response multiplexer joins both banks' capture flops
  and was placed between them, over bank 1's row.
- The placer filled the channels and the pocket west of the row of two with
  unrelated logic: the key table's flag table sat in the north-west corner,
  quarantine logic in the pocket, scheduler flops in bank 1's channel.

Fixes, each judged at placement and a trial global route:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - short edges
     - worst hot spot
   * - p1
     - first floorplan on N1
     - 27,465
     - 408%
   * - t1
     - soft blockages on the mouths of the channels
     - 25,106
     - 424%
   * - t2
     - rows 120 um from the east edge, so both channels open at both ends
     - 14,552
     - 294%
   * - t4
     - last gates of the write data copied per bank; channel middles soft-blocked
     - 9,860
     - 265%
   * - t5
     - registers and gates at the SRAM pins fenced into 15 um strips
     - 2,894
     - 202%
   * - t7
     - the whole shared fan-in copied for bank 1 (514 gates)
     - 61
     - 158%

Copying only the last gate (t3) moved the shared net one gate up, so the copy
goes back to the registers. The first trials also showed that Metal5 over a
row carries no channel traffic: a wire can only reach a track above an SRAM
by Metal4, which the SRAM blocks, so route guides over the macros were found
only at their pins (6 to 19 of them). Channel heights are therefore counted
from Metal3 and Metal5 inside the channel alone (floorplan.tcl).

Not checked here: the trial global route runs without timing repair, on the
netlist before the clock tree, so its figures are for comparison only.
