Units, egress and the south channel (t13 to t26)
================================================

With the channels clear (``channels.rst``), the excess over the derated
capacity still stood at 75,000 to 90,000 tracks, most of it on Metal3 in the
band of lanes and in the south channel. Counting the nets across vertical
lines of the band showed why: at the middle of lane 2 about 930 of 2,400
crossing nets belonged to no lane. The scheduler had been placed east of the
lanes, since the band's west end had no room for it, and its 475 wires to
the parser and 446 to the quarantine ran across all five lanes. In bank 1's
channel, 95 of 750 crossing nets were egress's write-back of the CRC, which
macro 0 holds and which stood at the west end.

Changes that held (t15):

- Macro 0 of each bank takes the east slot, next to egress.
- The lanes end 20 um short of the east edge, so the west of the band and the
  pocket between the keep-out and the south rows take the parser, the
  scheduler and the key table and quarantine logic, and egress sits below
  the lanes' east end.
- The south rows leave 250 um east of them for egress, the scan pins and the
  south channel's east exit, and the key table and quarantine logic go west
  of them (the south rows moved 730 um east).
- The response multiplexer of the context store is fenced into the mouth of
  bank 1's channel, where bank 0's wires arrive down the west strip.
- The SRAM straps on Metal5 come every 40 um instead of 20 (t14: 75,775
  against 78,956 tracks).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - tracks over
     - short edges
   * - t13
     - die 1980, response fence, south rows 830 um east of the keep-out
     - 78,956
     - 8,814
   * - t15
     - macro 0 east, lanes flush east, channels 120, south 140
     - 28,676
     - 539
   * - t17
     - die 2010, bank 1 channel 140, south 200
     - 27,184
     - 0
   * - t19
     - t17, placement not routability-driven
     - 23,654
     - 0
   * - t24
     - t19 on a die of 2100 um
     - 17,359
     - 0

Tried and dropped:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - tracks over
     - why it failed
   * - t10, t16
     - a region for the scheduler west of lane 0
     - 102,967; 36,032
     - the key table logic moved to the south-east and its wires ran along the band
   * - t20, t22
     - egress in the band beside lane 4
     - 29,367; 45,353
     - the lanes moved west and squeezed the parser
   * - t21, t23
     - bank 1 channel 180 with the band 40 um lower
     - 30,316; 68,899
     - the wider lanes squeezed the west of the band, the scheduler spilled into the south channel
   * - t26
     - cells padded by one site
     - 35,863
     - the padded lanes spread into the west band

Placement reacts strongly to small changes here: t23 differs from t19 only in
bank 1's channel (180 against 140 um) and nearly tripled the excess. Runs are
reproducible (t17 run twice gave the same figures), so the differences are
not noise of one run, but one trial does not measure a trend. A die of
2100 um lowered the excess by a quarter (t24) without removing it, so the
excess was not a matter of area alone.
