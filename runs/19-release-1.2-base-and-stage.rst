Release 1.2: rebuilt base and first run of the metal-only stage
===============================================================

Release 1.2 adds the saturation flags of STATUS (bits 4 and 5) and CONTROL.CLEAR_SATURATION as a metal-only change of release 1.1. This record covers the rebuild of the 1.1 base on a new machine, the patch, and the first run of the metal-only stage, which stopped in held-net routing. 1.2 is not released.

Function
--------

The RTL, model, bench and specification hold the flags (commit 581fc07). ``signoff run signoff/modulation_engine.toml --only lock,design,bench,coverage,mutants`` passed: bench 16 of 16 runs, coverage, and mutants (74 s wall time at 4 jobs). The new runs ``flags`` and ``flag_events`` check the model's flags at every STATUS read. The default mutant draw places none of its 50 mutants on the new RTL lines. Seeded draws 1 to 6 placed 7 mutants there, and all were killed. Seed 5 fails the control bar (13 of 20) on survivors in the bridge, the LMS update, the capture and the read port, which are not new lines and stay open. 24 hand-made mutants of the new lines, run against all 12 bench runs outside the sign-off, were all killed. The bench builds the four-tap engine only, and gate-level simulation of the flags was not run.

Base
----

``make base`` archives 4300ff5 into ``build/base/src`` and runs that commit's own ``make eco`` with its own build folder. On this machine the run started at 10:08 and ended at 12:05 (117 minutes at 8 threads, beside other runs). ``scripts/check_base.py`` then compares the files with ``flow/base_1.1.sha1``::

    PASS: base/6_final.odb 2786bd3f9e3fb00c425c61fdea9ff67d97cc1752, recorded 2786bd3f...
    PASS: base_eco/6_final.odb e34c5f938c6075a3cf284b356e148051732f8742, recorded e34c5f93...
    PASS: base_eco/6_final.gds 70a3caed511674313e08228bb6ca25607e1109d6 with 258 time records set to 2026-12-22T03:51:16 (as written: 1c4184a0834169b05ea1dc58532446ea09419b3c)
    PASS: 3 files equal the recorded base

Both databases are byte for byte those of runs/18-release-1.1.rst, built in another folder and on another machine of the same kind. The GDS as written differs, because KLayout writes the time of writing into every library and structure record (258 of them here, all one time). Its other bytes are those of 1.1: with every time record set to 2026-12-22 03:51:16 its SHA-1 is that of the 1.1 GDS. That time was found once by hashing the rebuilt GDS with each second from 03:20 to 04:30 of the 1.1 build's night set into those records. The list keeps it, so the check is a hash, not a search. The check failed as it should when the database before the closing ECO was given as the signed one. ``make base-check-bad`` adds a GDS with one cell's Activ shape moved, and was not yet run.

The sign-off extraction of the signed base, by the 1.1 configuration in the copy (``make base-extract``), took 50 s.

Patch
-----

``make eco-patch`` on the signed base and the 1.2 synthesis found 17 cut points and built 21 gates (2 a21oi, 8 inv, 5 nand2, 3 nor2, 3 o21ai) and 2 registers in 35 s, with 8 patched endpoints proved equal to the new netlist. Each old net is now ranked, among proved candidates of the same kind, by its setup slack at slow in functional mode on the base's sign-off extraction and by its distance to the nearest free spare (``scripts/eco_net_slack.tcl``, 48,736 nets and 1,050 free spares, 24 s). On this patch the ranking chose the same nets as the ranking without it.

.. list-table::
   :header-rows: 1

   * - Cut point
     - Function in the patch
     - Driver at (um)
     - Setup slack at slow before (ns)
   * - ``u_deviation/_204_``, ``_267_``, ``_270_``
     - offset and AM scale clamps
     - (804, 667), (351, 724), (354, 724)
     - +1.671, +1.646, +1.670
   * - ``u_deviation/valid_7``
     - the deviation stage's valid (a register)
     - (679, 966)
     - +5.513
   * - ``u_equalizer/u_output/_19_``, ``_25_``
     - equalizer output clamp
     - (569, 123), (572, 119)
     - +1.519, +1.591
   * - ``advance``
     - the equalizer's advance
     - (726, 970)
     - +3.375
   * - ``u_register_file/register_done``, ``_0053_``, ``_0174_``, ``_0338_``
     - the clear in the write's done cycle
     - (876 to 898, 818 to 951)
     - +4.188, +2.232, +3.222, +2.868
   * - ``u_ahb_bridge/_111_``, ``_112_``, ``_453_``, ``u_register_file/_0347_``, ``core_address[12]``
     - read terms of STATUS bits 4 and 5
     - (800 to 891, 822 to 1060)
     - +1.318, +1.141, +4.224, +3.004, +3.068
   * - ``net10451``
     - core reset of both flags
     - (1008, 837)
     - +2.791

Slack is that of the worst path through each net's driver (``build/eco/flags/net_slack.txt``). The slack after the change was not measured, since the stage did not finish.

Metal-only stage
----------------

The stage now places each flag register and the gates of its own next-state cone at the free spares nearest the cut points that only that cone reads. It checks that each spare flop's clock reaches ``core_clk`` through buffers alone, as the patch's named clock net does. It splits patch nets with loads over 400 um away by a spare ``buf_4`` and stitches each register into a chain at the hop chosen from the shift-mode hold tables of the three corners. The changed nets are then routed in a separate session on Metal2 and Metal3, with every other net held as special wiring, and rebuilt in the patched database.

Its first run (``make eco-stage``) took reset and scan enable from the nearest tree nets with room, used 26 spares and rewired 70 nets. It then stopped in the routing session::

    [ERROR FLW-0996] nets that do not route on Metal2-Metal3 with other nets held: eco_p19_net eco_p18_net
      eco_p20_net eco_p11_net eco_register_1_q spare_x04y04_tielo_net_3

The same routing procedure, run on a copy of the signed base with 36 test nets, left 6 Metal2 spacing markers against held neighbours at existing cell pins after 64 iterations (17 minutes). Five nets stayed stuck when their wires were destroyed and routed again with no connection changed. The held special boxes therefore block pin access that the original regular wires did not, and the cause is not yet found. One trial with ``-min_access_points 6`` and 12 iterations left 3 of the 5 stuck in 63 s. On ORFS's own small design, the same procedure passed every case: 4 nets rerouted, 426 held nets with unchanged wiring, Metal4 and the layers above unchanged in the GDS.

The equalizer flag's anchor is the mean of its own cut points. ``advance`` is driven 850 um from the output clamp, so the anchor lies between them, about 280 um from the clamp. Anchoring at the clamp cut points alone (the advance, like the valid, is a control net that may cross) is the next change.

Not run
-------

The splice, the wiring comparison, the per-layer comparison against the 1.1 GDS, the scan shift simulation and the spare and floorplan checks on a 1.2 database, and the 1.2 sign-off were not run. The scan hop tables (8 chains of 533 hops at each corner, 4,177 candidates) and the chooser were run, and every spare had passing hops. Per-endpoint shift timing after a real stitch was not measured. The stage places a hop's inverter pair between the new register and the next flop whatever side of the hop is short. A hop short on the capture side needs it before the new register instead.
