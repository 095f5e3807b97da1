# DEF of a saved stage, for tools that cannot read the database
read_db $::env(RESULTS)/$::env(STAGE).odb
write_def $::env(DEF)
