r01: first synthesis and LIMIT_PAIRS
====================================

The first synthesis of each level sets ``LIMIT_PAIRS``, the number of limit pairs per analyzer, which the plan leaves between 2 and 8 so that the analyzer comes out nearest its 24,000-cell estimate. Counts are Yosys's cell counts after ORFS synthesis at the slow corner (``synth_stat.txt``), macros included.

Runs
----

- Analyzer, ``LIMIT_PAIRS = 4``, every module kept as its own hierarchy (the flow's first setting, commit 1493046): 38,517 cells, 6,836 um2.
- Analyzer, ``LIMIT_PAIRS = 4``, with only the units above 5,000 gates kept (``SYNTH_OPT_HIER``), on the RTL and flow of commit c13fd8f with the package constant changed in a scratch copy: 27,676 cells, 5,489 um2.
- Analyzer, ``LIMIT_PAIRS = 2``, same settings (commit 85dfff5, clean checkout): 25,996 cells, 5,289 um2, 3,795 flops, 32 clock gates.
- Capture (commit 85dfff5, clean checkout): 15,664 cells, 11,144 um2 of which 9,026 um2 are the SRAM wrappers (8,944 um2 the seven macros themselves), 3,685 flops, 52 clock gates.
- Top alone, partitions as black boxes (commit f87e9ab, clean checkout): 6,400 cells including the five partition instances.

Each limit pair costs about 1,000 cells (16 twelve-bit compares, the OR tree, the sticky bit, the event port and the capture's sources), measured by generic synthesis at 2, 4 and 8 pairs (27,637, 29,612 and 33,639 cells). The analyzer is above its estimate at any setting, so ``LIMIT_PAIRS = 2`` brings it nearest and is now the package constant.

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - synthesized
     - ceiling at sign-off
   * - analyzer
     - 24,000
     - 25,996
     - 48,000
   * - capture
     - 18,000
     - 15,664
     - 36,000
   * - top (own)
     - 11,000
     - 6,395
     - 22,000

The flat total after placement is four analyzers of 26,924 placed cells (taps included), the capture's 20,371 and the top's own cells (r03), against about 125,000 expected.

Keeping every module as its own hierarchy gave 37,000 to 38,500 cells, 2,140 tie cells on adder inputs and 28% more area, because constants cannot cross kept boundaries. A flat netlist placed 40 ps slower (+19 ps against +57 ps). Keeping only the large units is the setting now.

SLVT is kept out of synthesis. With it, ABC mapped half of the cells to SLVT, above the 35% limit. The SLVT library is loaded from the floorplan on, so repair can still use it where a path needs it.
