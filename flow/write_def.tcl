# writes a stage database as DEF, for the layout digest: DEF_DB in, DEF_OUT out
read_db $::env(DEF_DB)
write_def $::env(DEF_OUT)
