First synthesis at 48 entries
=============================

The first synthesis of the full design ran at the plan's ``MSHR_ENTRIES`` of
48, with the slow-corner libraries, scan-capable flops and registers kept.
It gave 48,137 cells and 9,053 registers, 6,742 um2 of cells and 989 um2 of
macros, with SLVT at 2.4% of cells. The design review had expected about
37,000 cells at 48 entries, so the block is larger than the estimate by a
third, and the MSHR alone holds about 31,000 cells. Its four 40-bit compare
ports over every entry account for about 10,000 of them.

The sizing rule sets ``MSHR_ENTRIES`` within 48 to 64 to come nearest the
planned 50,000 cells. Synthesis at 50 and 52 entries followed:

.. list-table::
   :header-rows: 1

   * - Entries
     - Cells
     - Registers
     - Cell area (um2)
   * - 48
     - 48,059
     - 9,060
     - 6,745
   * - 50
     - 48,613
     - 9,222
     - 6,916
   * - 52
     - 50,038
     - 9,384
     - 7,073

At about 500 cells an entry, 52 entries come nearest 50,000, and the RTL
default was set to 52. The 48-entry row is a second synthesis of the RTL of
the time, 78 cells below the first one. The figures are synthesis estimates
and exclude the twelve macros.
