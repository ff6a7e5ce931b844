source [file join [file dirname [info script]] view_load.tcl]

# ASAP7 has one set of extraction rules, so every corner gets the same model
define_process_corner -ext_model_index 0 $platform(rcx_rules)
extract_parasitics -ext_model_file $platform(rcx_rules)
write_spef $::env(VIEWS_OUT)
