# DEF of a saved database, for the open tools and sign-off
read_db $::env(DATABASE)
write_def $::env(DEF)
