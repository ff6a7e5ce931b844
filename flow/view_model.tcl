source [file join [file dirname [info script]] view_load.tcl]
read_spef $::env(VIEWS_SPEF)

# The constraints set no driving cell: the model would count the clock
# driver's delay into every arc.
read_constraints $::env(VIEWS_SDC)
write_timing_model -library_name ${DESIGN_NAME}_$::env(VIEWS_CORNER) -cell_name $DESIGN_NAME $::env(VIEWS_OUT)
