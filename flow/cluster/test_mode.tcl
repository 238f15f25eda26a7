# test_mode runs from the west edge to the clock mux and all eight partitions, but repair_design
# passes over a net under case analysis. The case analysis is lifted for this step only, so the
# net is buffered; later steps read the SDC again.
unset_case_analysis [get_ports test_mode]
