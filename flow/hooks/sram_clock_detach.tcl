# --------------------------------------------------------------
# sram_clock_detach.tcl    SRAM clock pins held off the tree
# --------------------------------------------------------------

# The tree is balanced for the registers alone. The SRAM clock pins
# are hung on an earlier tap once it is built (sram_clock_attach.tcl).
set block [ord::get_db_block]
set ::sram_clock_pins {}

foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    set pin [$inst findITerm A_CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        continue
    }
    lappend ::sram_clock_pins [$inst getName]
    $pin disconnect
}

if {[llength $::sram_clock_pins] != 4} {
    utl::error FLW 980 "Expected 4 SRAM clock pins, found [llength $::sram_clock_pins]"
}
utl::info FLW 981 "SRAM clock pins off the tree: $::sram_clock_pins"
