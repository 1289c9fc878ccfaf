# --------------------------------------------------------------
# remove_ports.tcl    Netlist copy without some output ports
# --------------------------------------------------------------

# Usage: tclsh remove_ports.tcl SOURCE TARGET TOP PORT..
# Each port leaves the top module's header and its output declaration
# becomes a wire, so the logic that drives it stays as it was.
if {[llength $argv] < 4} {
    error "usage: remove_ports.tcl SOURCE TARGET TOP PORT.."
}
lassign $argv source target top
set ports [lrange $argv 3 end]

set handle [open $source]
set text [read $handle]
close $handle

# Top module
set pattern "(^|\\n)\\s*module\\s+[string map {\\ \\\\} $top]\\s*\\(\[^;\]*\\)\\s*;"
if {![regexp -indices $pattern $text header]} {
    error "remove_ports.tcl: $source has no module $top"
}
lassign $header head_start head_end
set body_end [string first endmodule $text $head_end]
if {$body_end < 0} {
    error "remove_ports.tcl: module $top in $source has no end"
}

# Header
set header_text [string range $text $head_start $head_end]
regexp -indices {\(} $header_text open_at
set open_at [lindex $open_at 0]
set close_at [string last ")" $header_text]
set names {}
foreach name [split [string range $header_text [expr {$open_at + 1}] [expr {$close_at - 1}]] ,] {
    lappend names [string trim $name]
}
foreach port $ports {
    if {$port ni $names} {
        error "remove_ports.tcl: $top has no port $port"
    }
}
set kept {}
foreach name $names {
    if {$name ni $ports} {
        lappend kept $name
    }
}
set header_text "[string range $header_text 0 $open_at][join $kept {, }][string range $header_text $close_at end]"

# Declarations
set body [string range $text [expr {$head_end + 1}] [expr {$body_end - 1}]]
foreach port $ports {
    set declaration "(\\n\\s*)output(\\s+(\\\[\[^\]\]*\\\]\\s*)?)[string map {\\ \\\\} $port](\\s*;)"
    if {![regsub $declaration $body "\\1wire\\2$port\\4" body]} {
        error "remove_ports.tcl: no output declaration of $port in $top"
    }
}

set handle [open $target w]
puts -nonewline $handle "[string range $text 0 [expr {$head_start - 1}]]$header_text$body[string range $text $body_end end]"
close $handle
