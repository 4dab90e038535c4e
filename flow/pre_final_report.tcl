# Before the final report

# Upper layer resistance
# The platform gives M8 and M9 no resistance, and the drop analysis of the
# final report stops on the M8 straps without it. The values are those of
# the extraction rules, in kohm per um.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
