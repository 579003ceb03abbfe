read_db $::env(VIEWS_DB)

# slow and fast corners
# Both are loaded so that each port budget refers to the register nearest the mean clock arrival
# at both corners. Sign-off picks that register one corner at a time.
define_corners slow fast
foreach library $::env(VIEWS_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(VIEWS_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_spef -corner slow $::env(VIEWS_SLOW_SPEF)
read_spef -corner fast $::env(VIEWS_FAST_SPEF)

# scan enable held by the mode, never left free as in the flow
unset -nocomplain ::env(TEST_PINS_FREE)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

write_sdc -no_timestamp $::env(VIEWS_OUT)
