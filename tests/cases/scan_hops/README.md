# Small cases for the scan hop chooser

The hop tables here are written by hand in the form that `scripts/eco_scan_hops.tcl` writes, one file a corner. Each case calls `choose_scan_hop` of `flow/scripts/eco_scan_choice.tcl` with a hold margin of 0.03 ns, and the expected estimates were worked out by hand from the table values.

| folder or file | what it is |
|---|---|
| `good/` | five core hops in chains 2 to 5, a fabric hop and the hop out of the lockup latch, nearest the spare. Chain 3 is short of the margin on the capture side at fast only. Two spare flops. |
| `pair/` | no hop passes. Chain 1 is short on the capture side at fast, chain 6 on the launch side at slow, and chain 3 (nearest) on both sides. |
| `broken/` | a fast table with a cut hop line, which must be rejected with its line number |
| `run_cases.tcl` | runs every case and prints `N passed, N failed`, exit 1 on any failure |

| case | tables | taken chains | expected |
|---|---|---|---|
| nearest_passing | good | 2 | chain 4, pair 0 |
| nearest_untaken | good | none | chain 2, pair 0 |
| short_at_fast_only | good | 2, 4 | chain 5, pair 0 |
| other_spare | good, spare_x03y03_flop_0 | none | chain 5, pair 0 |
| pair_in | pair | none | chain 1, pair 1 on the capture side, 0.02 ns short |
| pair_out | pair | 1 | chain 6, pair 1 on the launch side, 0.02 ns short |
| short_both_sides | pair | 1, 6 | error, no hop is short on one side only |
| all_taken | good | 2 to 5 | error, no candidate hop |
| unknown_spare | good | none | error, the spare is in no table |
| swapped_corner | good fast table given as slow | none | error |
| unparsed_line | broken | none | error at line 5 |
| mixed_tables | good slow with pair fast | none | error, the hops differ |
| missing_table | an absent file | none | error |

Run `tclsh tests/cases/scan_hops/run_cases.tcl` from the project root. A path given as its argument is sourced in place of the chooser.
