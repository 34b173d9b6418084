# Extract a routed stage's wires into STAGE_IN.spef, and save nothing
#
# The extractor reorders every net's wire in the database it reads (the path encoding, not the shapes): the ECO's
# first router run on a database saved after extraction began with 875,651 violations at 20% of its first pass,
# where the same route on the database as the router left it read 14. So the wires are extracted here, in a
# session of their own, and the ECO reads the SPEF beside the router's database.

source $::env(BLOCK_DIR)/stages/backend.tcl
set ::clock_tree_built 1
load_top_corners $::env(STAGE_IN)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$::env(STAGE_IN).spef
puts "extract: wrote $out/$::env(STAGE_IN).spef"
