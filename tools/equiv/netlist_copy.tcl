# tclsh tools/equiv/netlist_copy.tcl NETLIST COPY PORT..
# The reference has no scan outputs, because they are tied off in the RTL and stitched in layout, so
# the copy turns each named output into an internal wire. Instances that connect no pin (fill, tap
# and decap cells) are left out as well.
lassign $argv netlist copy
set ports [lrange $argv 2 end]

set handle [open $netlist]
set text [read $handle]
close $handle

# module header
if {![regexp -indices {module\s+\S+\s*\(([^;]*)\);} $text header list]} {
    error "$netlist: no module header"
}
set names [lmap name [split [string range $text {*}$list] ","] {string trim $name}]
foreach port $ports {
    set index [lsearch -exact $names $port]
    if {$index < 0} {
        error "$netlist: no port $port in the header"
    }
    set names [lreplace $names $index $index]
}
set text [string replace $text {*}$list "\n    [join $names ",\n    "]"]

# declarations
foreach port $ports {
    set pattern "\n output (\\\[\[0-9\]+:\[0-9\]+\\\] )?$port;\n"
    if {[regsub $pattern $text "\n wire \\1$port;\n" text] != 1} {
        error "$netlist: no single output declaration of $port"
    }
}

# instances without connections
set lines {}
set dropped 0
foreach line [split $text "\n"] {
    if {[regexp {^ [A-Za-z_]\w* \S+\s*\(\);$} $line]} {
        incr dropped
        continue
    }
    lappend lines $line
}

set handle [open $copy w]
puts -nonewline $handle [join $lines "\n"]
close $handle
puts "$copy: ports [join $ports {, }] made internal, $dropped unconnected instances left out"
