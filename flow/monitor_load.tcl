foreach lef $::env(SC_ROUTE_LEFS) {
  read_lef $lef
}
read_def $::env(SC_SPLICED_DEF)
write_db $::env(SC_SPLICED_ODB)
