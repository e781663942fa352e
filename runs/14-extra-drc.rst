Extra rule decks
================

The sign-off runs the kit's main DRC rules in tiles and leaves out its extra rules, the maximal deck, above 10,000 cells, as a release does too. At runs/04-first-signoff.rst the extra deck was still running after 30 minutes. A block handed to a chip is expected to be clean under it, so it was run alone on the signed GDS, in a folder of its own and with a time-out of ten hours. ``make drc-extra`` runs the same command on the GDS of the ECO variant and counts the markers with ``scripts/count_markers.py``, which fails on any marker or on a report that cannot be read (its bad input is ``tests/cases/drc_bad``, in ``make ci``).

::

   klayout -b -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc \
     -rd input=6_final.gds -rd topcell=modulation_engine -rd report=maximal.lyrdb \
     -rd threads=4 -rd run_mode=deep -rd log=maximal.log

On the signed GDS of runs/11-fresh-signoff.rst (commit ad4fe54, GDS SHA-1 ``1dbf4d88``):

::

   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 6374.87 seconds
   272 rules in maximal.lyrdb
   PASS: no marker

The deck ran 292 rule checks, from the wells to the passivation, in 106 minutes, at most 2.7 GB, nearly all of it on one core although four threads were allowed. No marker was found, so nothing is listed in ``signoff/pending``.

The same target ran again on the signed GDS of the release build (runs/15-release-signoff.rst, commit a1f21b1, GDS SHA-1 ``1c4f69f8``), started as soon as the ECO stage had written it, beside the rest of the sign-off:

::

   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 5386.69 seconds
   272 rules in build/drc-extra/maximal.lyrdb
   PASS: no marker

It took 90 minutes, at most 2.4 GB, and found no marker.

Not run: the density rules, since the block carries no fill and density is judged at the chip (integration notes, section Metal fill), and the antenna deck in this run (the sign-off's antenna check is recorded in runs/11-fresh-signoff.rst). An earlier version of this record placed a run of a stricter copy of the kit's antenna deck in runs/11, which does not hold one. That probe was run by hand on the build of runs/10-port-register-eco.rst (verification document, section Not checked), and from release 1.1 on it runs as ``make antenna-strict`` (runs/18-release-1.1.rst).
