# SIGN-OFF DEF
# From the final database, with the keep-out's routing obstructions kept.
read_db $::env(ODB)
write_def $::env(DEF)
