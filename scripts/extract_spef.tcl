# --------------------------------------------------------------
# extract_spef.tcl    Parasitics of a routed level
# --------------------------------------------------------------

foreach name {EXTRACT_LAYOUT EXTRACT_LIBS EXTRACT_RULES EXTRACT_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "extract_spef.tcl: $name is not set"
        exit 1
    }
}
set layout $::env(EXTRACT_LAYOUT)
set inputs [concat $layout $::env(EXTRACT_LIBS) $::env(EXTRACT_RULES)]
if {[file extension $layout] eq ".def"} {
    if {![info exists ::env(EXTRACT_LEFS)] || $::env(EXTRACT_LEFS) eq ""} {
        puts stderr "extract_spef.tcl: a DEF needs EXTRACT_LEFS"
        exit 1
    }
    lappend inputs {*}$::env(EXTRACT_LEFS)
}
foreach file $inputs {
    if {![file readable $file]} {
        puts stderr "extract_spef.tcl: $file is missing"
        exit 1
    }
}

set_thread_count 4

# Layout
foreach lib $::env(EXTRACT_LIBS) {
    read_liberty $lib
}
if {[file extension $layout] eq ".def"} {
    foreach lef $::env(EXTRACT_LEFS) {
        read_lef $lef
    }
    read_def $layout
} else {
    read_db $layout
}

# Extraction
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
file mkdir [file dirname $::env(EXTRACT_SPEF)]
write_spef $::env(EXTRACT_SPEF)
exit 0
