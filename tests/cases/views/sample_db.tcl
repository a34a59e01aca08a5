read_lef $::env(TECH_LEF)
read_def $::env(SAMPLE_DEF)
write_db $::env(SAMPLE_ODB)
