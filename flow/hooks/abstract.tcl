# --------------------------------------------------------------
# abstract.tcl    Placed-stage LEF and Liberty of a partition
# --------------------------------------------------------------

# One corner a session: with several corners loaded, each view takes
# the slow corner's clock-to-output and hides hold misses at the top.
foreach name {VIEW_DB VIEW_SDC VIEW_LIBS VIEW_CORNER VIEW_DIR VIEW_NAME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "abstract.tcl: $name is not set"
        exit 1
    }
}

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
read_sdc $::env(VIEW_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# The top's tree supplies the source latency.
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEW_DIR)
write_timing_model -library_name $::env(VIEW_NAME)_$::env(VIEW_CORNER) \
    $::env(VIEW_DIR)/$::env(VIEW_NAME)_$::env(VIEW_CORNER).lib
# The partition routes Metal1 to Metal5 only after this view is written,
# so every layer it uses is blocked whole.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(VIEW_NAME).lef
