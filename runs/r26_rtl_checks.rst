r26: the RTL checks that read no layout, on the RTL of 68c1558
===============================================================

``make formal`` and ``make xcheck`` read the RTL alone. Their last runs before this record were on the RTL before r23's two repairs (68c1558: the AXI slave's handshake and the analyzer's window at ``sync_start``). Both were run on commit 221da63, whose RTL is that of 68c1558, on an empty build folder (``make -j4 formal xcheck``, 3 minutes 54 seconds):

::

   FORMAL PASS table_read_bridge
   FORMAL PASS accumulator_gate
   FORMAL PASS table_read
   XCHECK PASS
   SBY 14:28:59 [map_clear] summary: successful proof by k-induction.
   FORMAL PASS map_clear

``xcheck`` completed all 9 AXI transfers with every response and read data bit known.

``map_clear`` took about 3 minutes 50 seconds in z3's induction step; r11 gave 1 minute 53 seconds for all four proofs. The four proofs are those that r11 wrote for the mutants that survived sign-off's draw then. Which mutants survive the draw on this RTL was not read out here: sign-off's mutation check passes its thresholds at every level in r23 to r25, and its survivors were not compared with r11's. No layout was built or read, and no proof was run on a non-equivalent mutation again (r11 did that for each).
