set db_file $::env(DB)
set out_file $::env(OUT)

if {![file readable $db_file]} {
    puts "pin_table: no database $db_file"
    exit 2
}
read_db $db_file
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

# OWNING UNIT
# The instances behind an input pin or ahead of an output pin that are not
# buffers, inverters, delay or antenna cells, named by the first level of
# their hierarchy. Port buffers and repeaters are walked through, and so is
# two registers or gates at the level's own top (the port registers), by data
# pins only, so that a scan hop or a clock does not lead elsewhere.
proc passive {master} {
    regexp {^sg13g2_(buf|inv|dlygate|dlyb|antenna)} [$master getName]
}

proc unit_of {name} {
    if {[regexp {^(u_[^./]+)[./]} $name -> unit]} { return $unit }
    return ""
}

proc signal_pins {instance direction} {
    set pins {}
    foreach iterm [$instance getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        if {$direction eq "out" && ![$iterm isOutputSignal]} continue
        if {$direction eq "in" && ![$iterm isInputSignal]} continue
        lappend pins $iterm
    }
    return $pins
}

proc owners {start direction} {
    set seen [dict create [$start getName] 1]
    set queue [list [list $start 0]]
    set units {}
    set visited 0
    while {[llength $queue] && [incr visited] < 5000} {
        lassign [lindex $queue 0] net stages
        set queue [lrange $queue 1 end]
        set along [expr {$direction eq "in" ? "in" : "out"}]
        foreach iterm [signal_pins_of_net $net $along] {
            set instance [$iterm getInst]
            set master [$instance getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                dict set units "[$instance getName]/$pin" 1
                continue
            }
            if {$pin in {CLK GATE_N A_CLK}} {
                dict set units "clock tree" 1
                continue
            }
            if {$pin eq "RESET_B"} {
                dict set units "reset" 1
                continue
            }
            if {$pin in {SCD SCE}} {
                if {$stages == 0} {
                    set unit [unit_of [$instance getName]]
                    dict set units [expr {$pin eq "SCE" ? "scan enable" : $unit eq "" ? "port register" : $unit}] 1
                }
                continue
            }
            set unit [unit_of [$instance getName]]
            set more $stages
            if {![passive $master]} {
                if {$unit ne ""} {
                    dict set units $unit 1
                    continue
                }
                if {$stages > 1} continue
                dict set units [expr {[regexp {^sg13g2_s?dfr} [$master getName]] ? "port register" : "top-level logic"}] 1
                incr more
            }
            foreach other [signal_pins $instance [expr {$direction eq "in" ? "out" : "in"}]] {
                if {[[$other getMTerm] getName] in {SCD SCE CLK RESET_B GATE_N}} continue
                set next [$other getNet]
                if {[dict exists $seen [$next getName]]} continue
                dict set seen [$next getName] 1
                lappend queue [list $next $more]
            }
        }
    }
    return [lsort [dict keys $units]]
}

# Loads of a net (in) or its drivers (out).
proc signal_pins_of_net {net along} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {$along eq "in" && [$iterm isInputSignal]} { lappend pins $iterm }
        if {$along eq "out" && [$iterm isOutputSignal]} { lappend pins $iterm }
    }
    return $pins
}

# PINS
set handle [open $out_file w]
puts $handle "pin\tdirection\ttype\tedge\tlayer\twidth_um\tlength_um\tx_um\ty_um\towner"
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set type [$bterm getSigType]
    set net [$bterm getNet]
    set direction [expr {[$bterm getIoType] eq "OUTPUT" ? "out" : "in"}]
    set owner [expr {$type in {POWER GROUND} || $net eq "NULL" ? "-" : [join [owners $net $direction] ", "]}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            set edge inside
            if {$y1 >= $die_y1} {
                set edge north
            } elseif {$y0 <= $die_y0} {
                set edge south
            } elseif {$x0 <= $die_x0} {
                set edge west
            } elseif {$x1 >= $die_x1} {
                set edge east
            }
            set width [expr {min($x1 - $x0, $y1 - $y0) / double($dbu)}]
            set length [expr {max($x1 - $x0, $y1 - $y0) / double($dbu)}]
            puts $handle [join [list $name [$bterm getIoType] $type $edge [[$box getTechLayer] getName] \
                [format %.3f $width] [format %.3f $length] \
                [format %.3f [expr {($x0 + $x1) / 2.0 / $dbu}]] [format %.3f [expr {($y0 + $y1) / 2.0 / $dbu}]] $owner] \t]
        }
    }
}
close $handle
puts "pin_table: [llength [$block getBTerms]] pins of [$block getName] in $out_file, die [expr {($die_x1 - $die_x0) / double($dbu)}] x [expr {($die_y1 - $die_y0) / double($dbu)}] um"

# PIN MAP
# Bits of one bus that share edge, layer, width and owner form one row, with
# their span along the edge from its west or south end. A partition pin at
# the top is named by its instance.
if {![info exists ::env(RST)]} { exit 0 }
set run $::env(RUN)
set rows {}
set supplies {}
set handle [open $out_file]
gets $handle
while {[gets $handle line] >= 0} {
    lassign [split $line \t] name direction type edge layer width length x y owner
    if {$type in {POWER GROUND}} {
        dict lappend supplies [list $name $layer $width] [list $x $y]
        continue
    }
    regsub -all {(u_channel\d+)/[^,]+} $owner {\1} owner
    regsub -all {[^ ,]+/u_macro/A_CLK} $owner {SRAM clock pins} owner
    set owner [join [lsort -unique [split [string map {", " ,} $owner] ,]] ", "]
    set base $name
    set index ""
    regexp {^(.*)\[(\d+)\]$} $name -> base index
    set along [expr {$edge in {north south} ? $x : $y}]
    lappend rows [list $edge $base $index $direction $layer $width $owner $along]
}
close $handle

set groups {}
foreach row $rows {
    lassign $row edge base index direction layer width owner along
    set key [list $edge $base $direction $layer $width $owner]
    if {![dict exists $groups $key]} { dict set groups $key [list {} {}] }
    lassign [dict get $groups $key] indices positions
    dict set groups $key [list [concat $indices [list $index]] [concat $positions [list $along]]]
}

proc bits {base indices} {
    set numbers [lsort -integer -unique [lsearch -all -inline -not -exact $indices ""]]
    if {![llength $numbers]} { return $base }
    set low [lindex $numbers 0]
    set high [lindex $numbers end]
    if {$high - $low + 1 == [llength $numbers]} {
        return [expr {$low == $high ? "$base\[$low\]" : "$base\[$high:$low\]"}]
    }
    return "$base\[...\] ([llength $numbers] bits)"
}

set table {}
dict for {key value} $groups {
    lassign $key edge base direction layer width owner
    lassign $value indices positions
    set positions [lsort -real $positions]
    lappend table [list $edge [lindex $positions 0] [lindex $positions end] [bits $base $indices] \
        [string tolower $direction] $layer $width $owner]
}
set edge_order {north 0 east 1 south 2 west 3 inside 4}
set table [lsort -command {apply {{a b} {
    set order {north 0 east 1 south 2 west 3 inside 4}
    set edge [expr {[dict get $order [lindex $a 0]] - [dict get $order [lindex $b 0]]}]
    if {$edge} { return $edge }
    return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1] ? 1 : 0}]
}}} $table]

set rst [open $::env(RST) w]
set name [$block getName]
puts $rst ".. Generated by scripts/pin_table.tcl from the final database of $name ($run). Do not edit."
puts $rst ""
puts $rst ".. list-table:: Signal pins of $name by edge ($run), positions in um from the west or south end"
puts $rst "   :header-rows: 1"
puts $rst ""
foreach heading {edge from to pins direction layer "width (um)" "owning unit"} { puts $rst "   [expr {$heading eq "edge" ? "* -" : "  -"}] $heading" }
foreach row $table {
    lassign $row edge from to pins direction layer width owner
    puts $rst "   * - $edge"
    puts $rst "     - [format %.1f $from]"
    puts $rst "     - [format %.1f $to]"
    puts $rst "     - ``$pins``"
    puts $rst "     - $direction"
    puts $rst "     - $layer"
    puts $rst "     - $width"
    puts $rst "     - [expr {$owner eq "" ? "none" : $owner}]"
}
puts $rst ""
puts $rst ".. list-table:: Supply pins of $name ($run)"
puts $rst "   :header-rows: 1"
puts $rst ""
foreach heading {net layer "width (um)" straps direction "first (um)" "last (um)" "pitch (um)"} {
    puts $rst "   [expr {$heading eq "net" ? "* -" : "  -"}] $heading"
}
# A strap's position is its centre across its run: x for a vertical strap,
# y for a horizontal one.
dict for {key centres} $supplies {
    lassign $key net layer width
    set xs [lsort -real -unique [lmap centre $centres { lindex $centre 0 }]]
    set vertical [expr {[llength $xs] > 1}]
    set positions [lsort -real [lmap centre $centres { lindex $centre [expr {$vertical ? 0 : 1}] }]]
    set pitch [expr {[llength $positions] > 1 ? ([lindex $positions end] - [lindex $positions 0]) / ([llength $positions] - 1) : 0}]
    puts $rst "   * - $net"
    puts $rst "     - $layer"
    puts $rst "     - $width"
    puts $rst "     - [llength $positions]"
    puts $rst "     - [expr {$vertical ? "vertical" : "horizontal"}]"
    puts $rst "     - [format %.1f [lindex $positions 0]]"
    puts $rst "     - [format %.1f [lindex $positions end]]"
    puts $rst "     - [format %.1f $pitch]"
}
close $rst
puts "pin_table: [llength $table] rows in $::env(RST)"
