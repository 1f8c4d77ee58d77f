# the router's own commands, which the layout scripts reach only through these procs; with stock OpenROAD,
# extraction goes through write_spef and read_spef, and the routed repair is repair_timing followed by an
# incremental global and detailed route of the changed nets

# extracted parasitics that the timer reads at once
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# timing repair on extracted parasitics, each round routed and extracted again; rounds for small gains
# too, since setup closes within a few ps of its margin
proc repair_routed {setup_margin hold_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] -more_rounds -all_gains
}

