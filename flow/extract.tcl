# parasitics of the routed layout: maximum RC for the slow corner, minimum RC for the fast one

read_db $::env(STAGE_IN)

foreach {corner rules} $::env(RC_RULES) {
    define_process_corner -ext_model_index 0 $rules
    extract_parasitics -ext_model_file $rules
    write_spef [file rootname $::env(STAGE_IN)]_$corner.spef
}
