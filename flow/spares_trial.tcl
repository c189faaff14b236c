# the spare stage alone on a floorplan database, for its own test
read_db $::env(SPARES_ODB)

proc place_spares {} {
  source $::env(SPARES_TCL)
}
place_spares
