# Before the placement's design repair

# scan_en is held by case analysis in every mode, so the repair would pass
# over its net, which reaches every scan flop and the training clock gates.
# The case analysis is lifted for this step alone, so that the repair builds
# the net's buffer tree against the slew and capacitance limits.
unset_case_analysis [get_ports scan_en]
