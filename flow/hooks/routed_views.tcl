# --------------------------------------------------------------
# routed_views.tcl    LEF and Liberty of the routed partition
# --------------------------------------------------------------

# One corner a session: with several corners loaded, each view takes
# the slow corner's clock-to-output and hides hold misses at the top.
foreach name {VIEW_DB VIEW_SDC VIEW_LIBS VIEW_CORNER VIEW_DIR VIEW_NAME VIEW_RCX} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "routed_views.tcl: $name is not set"
        exit 1
    }
}

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(VIEW_RCX)
file mkdir $::env(VIEW_DIR)
set spef $::env(VIEW_DIR)/$::env(VIEW_NAME)_$::env(VIEW_CORNER).spef
write_spef $spef
read_spef $spef

# The top's tree supplies the source latency.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(VIEW_NAME)_$::env(VIEW_CORNER) \
    $::env(VIEW_DIR)/$::env(VIEW_NAME)_$::env(VIEW_CORNER).lib

# The top routes over the partition on TopMetal1 alone, so every
# signal layer that it uses is blocked whole.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(VIEW_NAME).lef
