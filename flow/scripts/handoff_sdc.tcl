# one level and one mode a session; the level's extracted wires are read so
# that the reference pins at the mean clock arrival are the routed level's
read_db $::env(HANDOFF_ODB)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_spef $::env(HANDOFF_SPEF)

set clock_tree_built 1
source $::env(HANDOFF_CONSTRAINTS)

# the written file sources nothing, so it reads without the sign-off helpers
write_sdc -no_timestamp $::env(HANDOFF_OUT)
