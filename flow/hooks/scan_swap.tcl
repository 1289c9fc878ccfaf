# --------------------------------------------------------------
# scan_swap.tcl    Replace every flop by its scan version
# --------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# Flop to scan flop
set scan_master [dict create \
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_2 \
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
    sg13g2_dfrbp_1  sg13g2_sdfrbp_2 \
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 901 "scan_en has no net"
}

# Any other sequential cell would be left out of the chains unseen.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [dict exists $scan_master [$master getName]]} {
        continue
    }
    if {[$master isSequential] && ![string match *gcp* [$master getName]]} {
        utl::error FLW 902 "[$inst getName]: no scan version of [$master getName]"
    }
}

set swapped 0
foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if {![dict exists $scan_master [$old_master getName]]} {
        continue
    }
    set new_master [$db findMaster [dict get $scan_master [$old_master getName]]]
    set name [$inst getName]

    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }

    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $new_master $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}

utl::info FLW 903 "Scan swap: $swapped flops replaced"
