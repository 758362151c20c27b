# Parasitics of one corner
source flow/common.tcl
load_stage final

# Extract the routed wires
# ASAP7's extraction rules hold a single RC corner, so the three corners'
# files carry the same wires. Each corner is still written in a session of
# its own, with only its libraries loaded, so that a kit with corner rules
# needs a new rules file here and nothing else.
set rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $rules

# Write the corner's file
file mkdir $build/spef
set spef $build/spef/${design}_[string tolower $corner].spef
write_spef $spef
puts "spef: wrote $spef for corner $corner"
