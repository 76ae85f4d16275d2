Run b1: the full design placed at 130 MHz
=========================================

Commit ``2544e2b``, flow scripts of ``f28360c``, ``make place report`` with 6 threads, 3 minutes through placement.
This is the run that the README's figures come from, and the first one on the complete RTL (parser, context store,
scheduler, egress and quarantine as they pass the top-level testbench).

Synthesis gave 146,197 cells (1.92 mm2 of logic, 1.53 mm2 of SRAM), up from 134,907 on the first full netlist: the
parser, quarantine and scheduler grew as their functions were completed. Placement with scan flops, 16 stitched chains
and repair came to 173,319 cells and 2.348 mm2, which is 64.8% of the free core as the plan defines utilization, so the
outline of 2910 x 1940 um is now too small for the 59% of the base and will be set again at RTL freeze.

Timing at the slow corner with ideal clocks meets the period. The worst paths are spread over four units, which is
what a balanced design should show at this stage::

    slack  start                                   end
    0.065  u_parser.said[0]                        u_parser.check_match      (flag table lookup)
    0.097  u_parser.remaining[12]                  u_parser.job[447]
    0.104  u_key_table.u_key_sched.key[9]          u_key_table.u_key_sched.key[93]   (two key steps a cycle)
    0.115  g_lane[1].u_lane.state[18]              g_lane[1].u_lane.state[100]       (one AES round)

.. list-table::
   :header-rows: 1

   * - figure
     - slow corner
     - fast corner
   * - setup WNS / TNS (ns)
     - +0.065 / 0
     - +3.054 / 0
   * - hold WNS / TNS (ns), before the tree
     - -0.507 / -10.0
     - -0.215 / -4.6
   * - ing_clk setup WNS (ns)
     - +3.372
     -

The trial global route that ``make report`` runs overflows: 28% of the die asks for more tracks than detailed routing
can fill, up to 384% at (2145.6, 1684.8) um, in the channel of bank 1, with 26,501 gcell edges short of free tracks.
The cause is the one found in the first placement: each context bank's channel carries about 535 SRAM data nets to
its west exit, and an 81 um channel holds about 260 tracks at the router's derating. Floorplans with wider channels and a
taller die are being tried; their scripts are not part of this commit.

The CI run on a clean clone of commit ``7098157`` (same RTL and scripts) rebuilt this placement from nothing in
about 4 minutes and checked it: the equivalence checker proved the synthesized netlist equal to the RTL (29 s) and the
placed netlist equal to the synthesized one (1 s); the sign-off command's early run passed constraints, exceptions and
SDC, and its placement, grid and macro checks passed; the floorplan check met every target but utilization (63.76%
by its count); the scan shift moved 14,420 flops through the 16 chains (13 on clk, 3 on ing_clk); the four-state reset
check passed.

Not run here: clock tree, routing, IR drop, the full sign-off.
