# database for the next stage, DEF for the open tools
write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
