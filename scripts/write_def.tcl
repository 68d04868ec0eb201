# Database as DEF

# Write a database as DEF, for tools that cannot read it
read_db $::env(IN_DB)
write_def $::env(OUT_DEF)
