source [file join [file dirname [info script]] handoff_views.tcl]

read_db $final_odb
write_abstract_lef -bloat_occupied_layers $handoff_dir/ilkn_tx.lef
