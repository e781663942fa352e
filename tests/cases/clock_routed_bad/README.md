`scale_spef.py` writes the bad input of the routed clock report: the sign-off extraction of the slow
corner with every capacitance three times its value, under which the insertion delay of `core_clk`
exceeds its 2.7 ns limit. `make clock-report-routed-bad` expects the report to fail on it.
