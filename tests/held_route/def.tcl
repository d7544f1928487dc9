# the DEF of a database, for the clock-route check
read_db $::env(CASE_IN)
write_def [file rootname $::env(CASE_IN)].def
