# Writes a level's checkpoint as DEF for pictures: DB and DEF from the environment
read_db $::env(DB)
write_def $::env(DEF)
