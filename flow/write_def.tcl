# Write a stage database as DEF, for the scripts that read a layout with the
# kit's LEFs (STAGE_DB in, STAGE_DEF out)
read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
