# DEF from a level's database

read_db $::env(DEF_DB)

# write the DEF that the stream merge reads
write_def $::env(DEF_FILE)
puts "write_def: wrote $::env(DEF_FILE)"
