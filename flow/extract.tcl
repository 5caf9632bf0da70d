# Roskilde-NSC extraction of a snapshot of the routed database

# The repair stage extracts its routes in a session of its own: extraction reorders the wires in the database,
# and the detailed router, reading them back, then left pins of untouched nets unconnected (DRT-0206 on the
# kit's small example, where a plain route after extraction alone failed the same way).
source flow/setup.tcl
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "Parasitics written to $::env(EXTRACT_SPEF)"
