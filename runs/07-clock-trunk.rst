Planned clock trunk against the stock tree
==========================================

``flow/scripts/clock_trunk.tcl`` builds the planned core clock structure before the tree builder runs. It finds the ``core_clk`` port and its sinks by query, places a root buffer at the lower-left entry, a spine of repeaters to a hub and equal branches to the taps of a grid of regions, gives the trunk nets a rule of double width and spacing, and hands the tap and gated nets to ``clock_tree_synthesis -clk_nets``. It stops on a trunk net over the fanout limit of 8 (FLW-0974, seen with a 5 by 4 grid) and on CTS arguments without the cluster size (FLW-0976).

Only 668 sinks hang on ``core_clk`` itself: 631 registers, 31 clock gates and the 6 SRAMs. About 3,500 registers sit behind the gates, and a gate with its tree adds about 1.0 to 1.26 ns behind 1,000 registers and 0.5 ns behind a few. The three variants differed in where the gates were fed.

All figures are at the slow corner on the placed database of commit ecb3bd4 with placement parasitics, measured by ``scripts/clock_report.py``. Its insertion delay and skew are those of the registers, and the SRAM clock pins' arrivals were printed beside them but not counted. Nothing was routed.

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion (ns)
     - Skew (ns)
     - DDS port registers from the mean (ns)
     - Clock buffers
   * - stock tree
     - 2.527
     - 0.442
     - -0.119 to +0.101
     - 1,070
   * - v1, 2 by 2 grid, every sink on a tap
     - 2.850
     - 1.329
     - -0.551 to -0.252
     - 993
   * - v2, gates fed by size from the hub or branch ends
     - 2.379
     - 0.645
     - -0.007 to +0.282
     - 994
   * - v3, small gates on a gate tap, registers three buffers down
     - 2.248
     - 0.502
     - +0.138 to +0.204
     - 1,003

With the cluster stage and the project's post-tree script (port padding and timing repair), the stock tree met the 0.15 ns port window after 10 pads, at +0.008 ns setup and +0.033 ns hold. Trunk v3 left 39 DDS port registers and 1 calibration register outside the window (up to +0.204 ns), because they sit behind the DDS output gate, one of the latest trees, and padding can only delay early registers. It needed 178 hold buffers against 406.

The trunk loses on skew for a plain reason. With ``-clk_nets``, the tree builder finds no paths to balance across the listed nets (637 CTS-0179 warnings) and inserts no delay buffers, where the stock run inserts 59. The balance then rests on whole trunk stages of 0.1 to 0.17 ns. The build also has no per-net layer range, so the trunk could not be held to Metal4 and Metal5.

The stock tree stays, and the trunk remains an option (``CLOCK_TRUNK=1``). The fast corner was not measured for the trunk.
