# Parasitics of a routed DEF

source [file join [file dirname [info script]] .. flow common.tcl]

set def $::env(CHECK_DEF)
set spef $::env(CHECK_SPEF)
if {![file exists $def]} {
  puts "FAIL extraction: $def is missing"
  exit 1
}

# Read the cells and the routed wires
read_views
read_def $def
puts "extraction: [llength [[ord::get_db_block] getNets]] nets in $def"

# Extract with the platform's rules and write the SPEF beside the checks
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file mkdir [file dirname $spef]
write_spef $spef.new
file rename -force $spef.new $spef
puts "extraction: wrote $spef"
