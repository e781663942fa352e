Hold margin between the ECO stage and sign-off
==============================================

The ECO stage repairs hold with a margin of 0.03 ns, yet sign-off found +0.009 ns at the fast corner (runs/10-port-register-eco.rst, runs/11-fresh-signoff.rst). The ECO's own report after its repairs read +0.031 ns, so the margin was lost between the repair's view of the design and the sign-off's, not in routing.

Cause
-----

The worst sign-off path runs from the DDS port register ``u_output_stage/dds_amplitude[2]`` to the scan input of ``u_delay_line/pair_am_q[21]``. A session of the flow's own OpenROAD with the sign-off extraction gives the same +0.0091 ns on the database after the ECO, and also on the database before it, so the path was never changed. The ECO stage was run again on the database of runs/11-fresh-signoff.rst with the path reported before and after the hold repair:

::

   before hold repair
        2    0.0239    0.0593    0.1640    0.9410 v u_output_stage/dds_amplitude[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
                                          0.0091   slack (MET)
   [INFO RSZ-0046] Found 27 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 16 hold buffers.
   after hold repair
        2    0.0410    0.0933    0.1881    0.9652 v u_output_stage/dds_amplitude[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
                                          0.0406   slack (MET)

The resizer tried the net, put back what it tried, and left the net on a global-route estimate. The estimate gives the short net 41 fF against 24 fF extracted (the port's load of 20 fF included), which slows the register's output by 24 ps and lifts the slack over the margin. The endpoint then counts as repaired, with no cell added, and sign-off finds the extracted 0.009 ns again.

Fix
---

After ``repair_timing -hold`` the ECO stage reads the sign-off extraction again and lists every endpoint still under the margin. Each gets a delay cell (``ECO_HOLD_CELL``, sg13g2_dlygate4sd3_1) in front of its pin where its setup slack is at least ``ECO_HOLD_SETUP`` (1.0 ns), and each one refused is reported (FLW-0965). Nets that the repairs changed keep their old extraction in that reading, which is close for a net that lost or gained one pin and is the reading the resizer started from. The rerouting step picks up the new cells with the rest.

::

   [INFO FLW-0964] 1 endpoints under the hold margin on the extraction, 1 given a delay cell
   [INFO FLW-0962] 436 cells new, resized or moved, 1462 nets rerouted

Result
------

The ECO stage with the fix ran on the final database of runs/11-fresh-signoff.rst (commit ad4fe54, the database of SHA-1 ``7b5a4c17``), and ``signoff run --only parasitics,slack,corners,electrical,clocks,routing,antenna,drc,lvs`` judged it. Worst slack in ns, all path groups and output ports included:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func slow_1p08V_125C
     - +0.131
     - +0.131
     - +0.150
     - +0.150
   * - func typ_1p20V_25C
     - +2.455
     - +2.455
     - +0.085
     - +0.091
   * - func fast_1p32V_m40C
     - +2.769
     - +2.769
     - +0.009
     - +0.031
   * - shift slow_1p08V_125C
     - +19.109
     - +19.109
     - +0.150
     - +0.150
   * - shift typ_1p20V_25C
     - +19.378
     - +19.378
     - +0.085
     - +0.091
   * - shift fast_1p32V_m40C
     - +19.531
     - +19.531
     - +0.009
     - +0.031

Hold now keeps 0.031 ns at the fast corner, over the 0.02 ns asked of the ECO stage, and setup is unchanged. The worst hold endpoint is now ``u_lms_update/g_tap[3].coefficient_q[0]``, which the ECO read at 0.0306 ns and sign-off at 0.0314 ns. The figures of the release build are in runs/15-release-signoff.rst.

Not checked: the margin left at the chip level, where the macro's clock driver and merged parasitics move hold by a few picoseconds. The hold figures at the DDS port are given in the integration notes, section Clocks.
