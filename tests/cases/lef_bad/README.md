# Abstract with misplaced pins and layers

This hand-written abstract has the macro's outline and one pin of each interface, with four faults
against the plan: `dds_valid` stands on the top edge instead of the bottom, `VSS` has a stripe on
Metal5 besides its TopMetal1 stripe, the obstructions include a TopMetal2 shape, and `cal_valid`
carries an antenna statement that the check does not read. The obstructions otherwise cover Metal1 to
Metal5 over the whole outline, so they pass.

`make lef-check-bad` runs the check on it and passes only if the check exits with a failure that names
the DDS pin on the top edge.
