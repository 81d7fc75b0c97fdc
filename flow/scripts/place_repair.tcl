# setup repair on the placed netlist, ahead of legalization
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
