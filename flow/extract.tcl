# ==============================================================================
# extract.tcl    extracted parasitics of a routed database
# ==============================================================================

# A session of its own, because extract_parasitics drops the router's patches
# from the database it works on, which must then not be written.
source flow/common.tcl

read_db $out_dir/$::env(EXTRACT_IN).odb

# ASAP7 has one set of extraction rules, which serves every corner.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/$::env(EXTRACT_IN).spef
