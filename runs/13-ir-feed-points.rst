IR drop fed at the chip's strap crossings
========================================

Until now the sign-off's power analysis fed each rail over its block pins, which are the TopMetal1 stripes along their whole length. TopMetal1 then carried no current, its DC limit was never exercised, and the drop of 0.095% (VDD) and 0.091% (VSS) in runs/11-fresh-signoff.rst counted only the path from the stripes down to the cells.

The chip joins the block from TopMetal2 straps, which meet the stripes only where they cross. The assumed chip pattern is horizontal TopMetal2 straps 20 um wide, each net every 300 um, with the first VDD strap 75 um and the first VSS strap 225 um above the die's lower edge (integration notes, section Power). ``make feed-points`` finds the stripes in the database by query and writes the crossings into the ``[power]`` table of the sign-off configuration: 76 points on the 19 VDD stripes and 80 on the 20 VSS stripes, four on each stripe. Between two feed points a stripe now carries the current of 300 um of cell rows.

``signoff run --only ir`` and ``scripts/current_density.py`` were run with these points on the signed database of runs/11-fresh-signoff.rst (commit ad4fe54 with the new ``[power]`` table):

::

   PASS  ir           2 of 2 items passed, 534 s
           note: static, with ideal supplies: VDD at the 76 points of power.sources; VSS at the 80 points of power.sources
   drop/VDD  0.11492 % (at most 3), 1.38 mV at sram_antenna_401 (1138.8, 166.32)
   drop/VSS  0.10683 % (at most 3), 1.28 mV at clkbuf_3_7_0_core_clk_regs (965.04, 918.929)

   layer               limit    worst  where
   Metal1           1 mA/um    0.2761  VDD Metal1 (896.9000, 196.5600) to Metal1 (896.9700, 197.2300), 0.0718 mA over 0.260 um
   Via1           0.4 mA/cut   0.0306  VDD Metal1 (363.5200, 808.9200) to Metal2 (363.8800, 808.9200), 0.0613 mA over 5 cuts
   Metal4           2 mA/um    0.0171  VDD Metal4 (1198.6350, 63.1200) to Metal4 (1198.6350, 70.7300), 0.0960 mA over 2.810 um
   Metal5           2 mA/um    0.0146  VDD Metal5 (1188.3350, 63.1200) to Metal5 (1195.4800, 63.1200), 0.0583 mA over 2.000 um
   TopVia1        1.4 mA/cut   0.0352  VSS Metal5 (930.8800, 228.6800) to TopMetal1 (930.8800, 225.0000), 0.0985 mA over 2 cuts
   TopMetal1       15 mA/um    0.0178  VSS TopMetal1 (1006.4800, 200.3400) to TopMetal1 (1006.4800, 206.1200), 0.5883 mA over 2.200 um
   PASS: every supply segment within the DC current limit of its layer

.. list-table::
   :header-rows: 1

   * - Figure
     - Fed over the whole stripes (runs/11)
     - Fed at the strap crossings
   * - Drop on VDD
     - 0.095%
     - 0.115% (1.38 mV)
   * - Drop on VSS
     - 0.091%
     - 0.107% (1.28 mV)
   * - Worst TopMetal1 segment against its limit
     - no current
     - 1.8% (0.59 mA on a 2.2 um stripe)
   * - Worst segment of any layer against its limit
     - 27.5% (Metal1)
     - 27.6% (Metal1)

The stripes add about 0.02 points to the drop, because 2.2 um of TopMetal1 carries a few milliamperes over 150 um with little resistance. The Metal1 rails between the stripes, 75.6 um apart, remain most of the drop. The grid needs no change.

Not checked: other strap patterns or offsets (a pattern with twice the pitch doubles the run along each stripe, and the stripes' share would stay near 0.05 points), the drop in the chip's own straps and bumps, and dynamic drop. The analysis is static at the typical corner on the power of the sign-off workload (56.2 mW). The figures of the release build are in runs/15-release-signoff.rst.
