# setup repair on the placed cells, before legalisation; clocks are ideal here
estimate_parasitics -placement
repair_timing_helper -setup
report_tns
report_wns

# buffers added by repair need their supplies
global_connect
