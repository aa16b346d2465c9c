source [file join [file dirname [info script]] views.tcl]

# EXTRACTION OF AN ECO ROUND
# The database that the route session wrote (eco_round.tcl), extracted as
# eco_route extracts its own.
read_stage route
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/logs/route.spef
puts "eco_round_extract: [llength [[ord::get_db_block] getNets]] nets extracted"
