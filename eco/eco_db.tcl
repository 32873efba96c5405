# ECO DATABASE
# The spliced DEF read into a database for the flow's last steps (report, extraction, GDS), which take it
# as their filled database.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
write_db $::env(ODB)
