source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_stage $::env(OUT_DIR)/global_route.odb

# The router took the top from 8,000 markers to 14 in ten passes and then
# held at 14 for nine more, three minutes a pass (run quinag_encap-r10). It
# stops after twenty, and the ECO stage's routing takes up what is left.
detailed_route -output_drc $::env(OUT_DIR)/reports/route_drc.rpt \
  -droute_end_iter 20 -verbose 1

write_db $::env(OUT_DIR)/route.odb

# Extraction drops the router's patches, so it comes after the database is
# written. The ECO stage times the routed wires from this file.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_DIR)/route.spef
