# TIMING AT GLOBAL ROUTE
# The global routes live in this session only, so the figures are printed here.
puts "global route: setup and hold on global-route parasitics"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
