proc cannot {text} {
    puts "hold_table: $text"
    puts "FAIL hold_table"
    exit 2
}

lassign $argv level signoff classes run prefix partition_lib
if {$prefix eq ""} { cannot "usage: LEVEL SIGNOFF_DIR HOLD_CLASSES_DIR RUN OUT_PREFIX \[PARTITION_LIB\]" }

set modes {func shift}
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C}

# INPUTS
proc read_rows {file} {
    if {![file readable $file]} { cannot "no file $file" }
    set handle [open $file]
    set rows [split [string trimright [read $handle] \n] \n]
    close $handle
    return $rows
}

# Clock of each input and output port, from the mode's delays as read.
proc port_clocks {rows} {
    set clocks {}
    foreach row $rows {
        set fields [split $row \t]
        if {[lindex $fields 0] ne "sdc" || [lindex $fields 1] ni {set_input_delay set_output_delay}} continue
        set clock ""
        foreach field $fields {
            if {[string match clocks:* $field]} { set clock [string range $field 7 end] }
        }
        foreach field $fields {
            if {![string match ports:* $field]} continue
            foreach port [split [string range $field 6 end] " "] { dict set clocks $port $clock }
        }
    }
    return $clocks
}

proc instance_of {pin} { string range $pin 0 [expr {[string last / $pin] - 1}] }

# Related clock pin of each pin of a partition's timing model.
proc model_clocks {file} {
    set related {}
    set handle [open $file]
    set pin ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> kind name]} { set pin $name }
        if {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> clock] && $pin ne ""} {
            if {![dict exists $related $pin]} { dict set related $pin $clock }
        }
    }
    close $handle
    return $related
}

set model {}
if {$level eq "sdi_gateway"} {
    if {$partition_lib eq "" || ![file readable $partition_lib]} { cannot "no partition timing model '$partition_lib'" }
    set model [model_clocks $partition_lib]
    if {![dict size $model]} { cannot "no related pin in $partition_lib" }
}

# Tree of each register and latch: the clock that reaches it in func.
proc sinks {rows} {
    set trees {}
    foreach row $rows {
        set fields [split $row \t]
        if {[lindex $fields 0] eq "sink"} { dict set trees [instance_of [lindex $fields 2]] [lindex $fields 1] }
    }
    return $trees
}

# A partition pin at the top takes the clock of its model's related pin,
# numbered by the instance for the word clocks.
proc partition_clock {pin mode_clocks} {
    global model
    if {![regexp {^u_channel(\d+)/(([^\[]+).*)$} $pin -> index port base]} { return "" }
    if {[dict exists $model $port]} {
        set related [dict get $model $port]
    } elseif {[dict exists $model $base]} {
        set related [dict get $model $base]
    } else {
        return ""
    }
    if {[llength $mode_clocks] == 1} { return [lindex $mode_clocks 0] }
    if {$related eq "core_clk"} { return core_clk }
    return $related$index
}

proc tree_of {pin trees} {
    global level
    set instance [instance_of $pin]
    if {[dict exists $trees $instance]} { return [dict get $trees $instance] }
    if {[regexp {/u_macro/A_} $pin]} { return core_clk }
    if {$level eq "sdi_gateway" && [regexp {^u_channel\d+/} $pin]} { return [partition_clock $pin {}] }
    return ""
}

# GROUPS
# A path is counted under its domain (the capture clock, or the launch clock
# where the endpoint has none of its own) and under every path group that it
# belongs to. In shift the domain is scan_clk, split by the tree that the
# capturing register sits on in func.
proc groups_of {check end start domain end_tree start_tree is_port} {
    global level
    set groups {}
    if {$check eq "removal"} {
        lappend groups "reset pins (removal)"
        return $groups
    }
    lappend groups "domain $domain"
    if {[regexp {/u_macro/A_} $end]} { lappend groups "SRAM inputs" }
    set end_latch [string match scan_lockup_* [instance_of $end]]
    set start_latch [string match scan_lockup_* [instance_of $start]]
    set scan [expr {[string match */SCD $end] || $end_latch || [string match scan_out* $end] || [regexp {^u_channel\d+/scan_in} $end]}]
    if {$scan} {
        if {$end_latch} {
            lappend groups "scan, into lockup latches"
        } elseif {$start_latch} {
            lappend groups "scan, lockup latch to the next tree"
        } elseif {$end_tree ne "" && $start_tree ne "" && $end_tree ne $start_tree} {
            lappend groups "scan, between trees without a latch"
        } else {
            lappend groups "scan, within one tree"
        }
    }
    if {$is_port || [string first / $start] < 0} { lappend groups "top-level ports" }
    if {$level eq "sdi_gateway" && ([regexp {^u_channel\d+/} $end] || [regexp {^u_channel\d+/} $start])} {
        lappend groups "partition pins"
    }
    if {[string match u_fs_pass.u_fs_stage_east/* $end] && [string match u_fs_pass.u_fs_stage_west/* $start]} {
        lappend groups "fs_pass west to east stage"
    }
    return $groups
}

# SLACKS
set worst {}
set counts {}
set sram_setup {}
set func_trees {}
foreach mode $modes {
    foreach {role corner} $corners {
        # The top's shift mode runs at corners of its own (shift_slow,
        # shift_fast), whose macro view is the partition's shift view.
        set folder $signoff/timing/$mode/$corner
        if {![file isdirectory $folder] && [file isdirectory $signoff/timing/$mode/${mode}_$role]} {
            set folder $signoff/timing/$mode/${mode}_$role
        }
        set rows [read_rows $folder/sta.tsv]
        if {$mode eq "func"} { dict set func_trees $role [sinks $rows] }
        set trees [dict get $func_trees $role]
        set clocks_here [sinks $rows]
        set ports [port_clocks $rows]
        set mode_clocks {}
        foreach row $rows {
            set fields [split $row \t]
            if {[lindex $fields 0] eq "clock"} { lappend mode_clocks [lindex $fields 1] }
        }
        if {![llength $mode_clocks]} { cannot "$mode $corner: no clock rows in sta.tsv" }
        set seen 0
        set worst_row ""
        foreach row $rows {
            set fields [split $row \t]
            if {[lindex $fields 0] eq "worst" && [lindex $fields 1] eq "min"} { set worst_row [lindex $fields 2] }
            if {[lindex $fields 0] ne "slack"} continue
            lassign $fields - side check is_port slack end start

            # Setup at the SRAM inputs, where the hold padding sits.
            if {$side eq "max"} {
                set key [list $mode $role]
                if {[regexp {/u_macro/A_} $end] && (![dict exists $sram_setup $key] || $slack < [lindex [dict get $sram_setup $key] 0])} {
                    dict set sram_setup $key [list $slack $start $end]
                }
                continue
            }
            incr seen
            set domain ""
            foreach pin [list $end $start] {
                if {$domain ne ""} break
                if {[dict exists $ports $pin]} {
                    set domain [dict get $ports $pin]
                } elseif {[dict exists $clocks_here [instance_of $pin]]} {
                    set domain [dict get $clocks_here [instance_of $pin]]
                } elseif {$level eq "sdi_gateway"} {
                    set domain [partition_clock $pin $mode_clocks]
                }
            }
            if {$domain eq "" && [llength $mode_clocks] == 1} { set domain [lindex $mode_clocks 0] }
            if {$domain eq "" && [regexp {/u_macro/A_} $end]} { set domain core_clk }
            if {$domain eq ""} { cannot "$mode $corner: no clock for the path $start to $end" }
            set end_tree [tree_of $end $trees]
            set start_tree [tree_of $start $trees]
            set tree [expr {$end_tree ne "" ? $end_tree : $start_tree}]
            if {$mode eq "shift" && $tree ne ""} { set domain "$domain ($tree tree)" }
            foreach group [groups_of $check $end $start $domain $end_tree $start_tree $is_port] {
                set key [list $group $mode $role]
                dict incr counts $key
                if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
                    dict set worst $key [list $slack $start $end $check]
                }
            }
        }
        if {!$seen} { cannot "$mode $corner: no hold slack rows in sta.tsv" }
        if {$worst_row eq ""} { cannot "$mode $corner: no worst hold slack line in sta.tsv" }
        dict set overall $mode $role $worst_row
    }
}

# HOLD BUFFERS
set shares {}
set class_file $classes/$level.txt
foreach row [read_rows $class_file] {
    if {[regexp {^\S+\s+(\S+)\s+(\d+)\s+(\d+)\s+([0-9.]+)%} $row -> class buffers area share]} {
        dict set shares $class [list $buffers $area $share]
    }
}
foreach class {macro port scan crossing local unmatched all} {
    if {![dict exists $shares $class]} { cannot "$class_file: no '$class' row" }
}
regexp {of (\d+) um2} [lindex [read_rows $class_file] end] -> cell_area

# TABLES
proc order {group} {
    set patterns {
        "domain core_clk*" "domain rx_wclk*" "domain tx_wclk*" "domain fs_clk*" "domain ring_clk*" "domain scan_clk*"
        "SRAM inputs" "scan, within*" "scan, into*" "scan, lockup*" "scan, between*" "top-level ports" "partition pins"
        "fs_pass*" "reset pins*"
    }
    set rank 99
    foreach pattern $patterns {
        if {[string match $pattern $group]} { set rank [lsearch -exact $patterns $pattern]; break }
    }
    return [format %02d%s $rank $group]
}

set groups [lsort -unique [lmap key [dict keys $worst] { lindex $key 0 }]]
set groups [lsort -command {apply {{a b} { string compare [order $a] [order $b] }}} $groups]

set tsv [open $prefix.tsv w]
puts $tsv "group\tmode\tcorner\tendpoints\tslack_ns\tcheck\tstartpoint\tendpoint"
foreach group $groups {
    foreach mode $modes {
        foreach {role corner} $corners {
            set key [list $group $mode $role]
            if {![dict exists $worst $key]} continue
            lassign [dict get $worst $key] slack start end check
            puts $tsv [join [list $group $mode $role [dict get $counts $key] [format %.3f $slack] $check $start $end] \t]
        }
    }
}
close $tsv

proc cell {text} { string map {* \\* | \\|} $text }

set rst [open $prefix.rst w]
puts $rst ".. Generated by scripts/hold_table.tcl from the sign-off of $run ($level). Do not edit."
puts $rst ""
puts $rst ".. list-table:: Worst hold slack of $level ($run), ns"
puts $rst "   :header-rows: 1"
puts $rst ""
puts $rst "   * - paths"
puts $rst "     - mode"
puts $rst "     - endpoints"
puts $rst "     - slow"
puts $rst "     - fast"
puts $rst "     - worst path (corner)"
foreach group $groups {
    foreach mode $modes {
        if {![dict exists $worst [list $group $mode slow]] && ![dict exists $worst [list $group $mode fast]]} continue
        set values {}
        set lowest ""
        set endpoints 0
        foreach role {slow fast} {
            set key [list $group $mode $role]
            if {![dict exists $worst $key]} { lappend values "none"; continue }
            lassign [dict get $worst $key] slack start end
            lappend values [format %+.3f $slack]
            set endpoints [expr {max($endpoints, [dict get $counts $key])}]
            if {$lowest eq "" || $slack < [lindex $lowest 0]} { set lowest [list $slack $start $end $role] }
        }
        lassign $lowest - start end role
        puts $rst "   * - [cell $group]"
        puts $rst "     - $mode"
        puts $rst "     - [format %d $endpoints]"
        puts $rst "     - [lindex $values 0]"
        puts $rst "     - [lindex $values 1]"
        puts $rst "     - ``$start`` to ``$end`` ($role)"
    }
}
if {[dict size $sram_setup]} {
    puts $rst ""
    puts $rst ".. list-table:: Worst setup slack at the SRAM inputs of $level ($run), ns"
    puts $rst "   :header-rows: 1"
    puts $rst ""
    puts $rst "   * - mode"
    puts $rst "     - corner"
    puts $rst "     - slack"
    puts $rst "     - path"
    dict for {key value} $sram_setup {
        lassign $key mode role
        lassign $value slack start end
        puts $rst "   * - $mode"
        puts $rst "     - $role"
        puts $rst "     - [format %+.3f $slack]"
        puts $rst "     - ``$start`` to ``$end``"
    }
}
puts $rst ""
puts $rst ".. list-table:: Hold buffers of $level by path class ($run), of [format %d $cell_area] um2 of standard cells"
puts $rst "   :header-rows: 1"
puts $rst ""
puts $rst "   * - class"
puts $rst "     - buffers"
puts $rst "     - area (um2)"
puts $rst "     - share"
foreach class {crossing port macro scan local unmatched all} {
    lassign [dict get $shares $class] buffers area share
    puts $rst "   * - $class"
    puts $rst "     - $buffers"
    puts $rst "     - $area"
    puts $rst "     - $share%"
}
close $rst

foreach mode $modes {
    foreach {role corner} $corners {
        puts [format "%-12s %-6s %-5s worst hold %+.3f ns" $level $mode $role [dict get $overall $mode $role]]
    }
}
puts "hold_table: $prefix.rst, $prefix.tsv"
puts "PASS hold_table"
