# Write a stage's database as DEF
read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)
