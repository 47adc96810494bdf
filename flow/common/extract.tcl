# Extraction of a routed level

source flow/common/setup.tcl

# Read the layout from its DEF, with one corner's cells for the units
read_libraries SS
read_physical
read_def $::env(EXTRACT_DEF)

# Extract with the kit's rules and via resistances, and write the SPEF
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
