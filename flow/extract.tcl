# parasitics of the routed layout: maximum RC for the slow corner, minimum RC for the fast one

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(STAGE_DEF)

# The technology LEF gives the cuts no resistance, which made the
# flow's hold slack 36 ps better than sign-off's on the same layout. Each cut takes the kit's
# resistance per via instead.
foreach {layer ohms} $::env(VIA_RESISTANCE) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

foreach {corner rules} $::env(RC_RULES) {
    define_process_corner -ext_model_index 0 $rules
    extract_parasitics -ext_model_file $rules
    write_spef [file rootname $::env(STAGE_DEF)]_$corner.spef
}
