proc cannot {text} {
    puts "readback timing: cannot run: $text"
    exit 2
}

foreach name {KIND KIT_LIB NETLIST TOP SPEF} {
    if {![info exists ::env($name)]} { cannot "$name not given" }
}
foreach file [concat $::env(KIT_LIB) $::env(NETLIST) $::env(SPEF) [expr {[info exists ::env(MODEL)] ? $::env(MODEL) : ""}]] {
    if {![file readable $file]} { cannot "no file $file" }
}

# LIBRARIES AND NETLIST
foreach lib $::env(KIT_LIB) { read_liberty $lib }
if {[info exists ::env(MODEL)]} {
    puts "readback timing: reading $::env(MODEL)"
    read_liberty $::env(MODEL)
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)

proc all {iterator} {
    set found {}
    while {[$iterator has_next]} { lappend found [$iterator next] }
    $iterator finish
    return $found
}

# Drivers of loaded nets that the SPEF leaves without parasitics, or with
# only some of them. A driver whose net has no load (a dummy clock load) has
# no wire to annotate.
proc unannotated {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {[regexp -all {Found \d+} $text] != 2} { cannot "cannot read report_parasitic_annotation" }
    set count 0
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { set pin [get_ports -quiet $name] }
        if {$pin eq ""} { cannot "unannotated driver $name not found" }
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
        incr count
    }
    return $count
}

# MODEL AGAINST NETLIST
# The partition's timing model must have the ports of its netlist, each in
# the same direction, and the netlist must be fully annotated by its SPEF.
if {$::env(KIND) eq "model"} {
    set cell [get_lib_cells */$::env(TOP)]
    if {[llength $cell] != 1} { cannot "no cell $::env(TOP) in $::env(MODEL)" }
    set model_pins {}
    foreach pin [get_lib_pins -of_objects $cell] {
        set name [get_full_name $pin]
        regsub {^.*/} $name {} name
        dict set model_pins $name [get_property $pin direction]
    }
    # A bus is listed by its name and by each bit: the bits are compared.
    dict for {name direction} $model_pins {
        if {[llength [dict filter $model_pins key "$name\\\[*"]]} { dict unset model_pins $name }
    }
    set netlist_pins {}
    foreach port [get_ports *] {
        dict set netlist_pins [get_full_name $port] [get_property $port direction]
    }
    set faults 0
    dict for {name direction} $netlist_pins {
        if {$name in {VDD VSS}} continue
        if {![dict exists $model_pins $name]} {
            puts "readback timing: port $name of the netlist is not in the model FAIL"
            incr faults
        } elseif {[dict get $model_pins $name] ne $direction} {
            puts "readback timing: port $name is $direction in the netlist and [dict get $model_pins $name] in the model FAIL"
            incr faults
        }
    }
    dict for {name direction} $model_pins {
        if {$name in {VDD VSS}} continue
        if {![dict exists $netlist_pins $name]} {
            puts "readback timing: pin $name of the model is not in the netlist FAIL"
            incr faults
        }
    }
    set missing [unannotated]
    if {$missing} {
        puts "readback timing: $missing drivers of the netlist without parasitics in $::env(SPEF) FAIL"
        incr faults
    }
    puts "readback timing: model [dict size $model_pins] pins, netlist [dict size $netlist_pins] ports, unannotated $missing"
    exit [expr {$faults ? 1 : 0}]
}

# TOP WITH ITS CONSTRAINTS
if {![info exists ::env(SDC)] || ![file readable $::env(SDC)]} { cannot "no SDC" }
set ::clock_tree_built 1
read_sdc $::env(SDC)

set missing [unannotated]
puts "readback timing: unannotated $missing"

set clocks [lsort [lmap clock [all_clocks] { get_full_name $clock }]]
puts "readback timing: clocks $clocks"

# Every check_setup finding is printed, one line each, after a marker.
puts "readback timing: check_setup begin"
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops -generated_clocks
puts "readback timing: check_setup end"

puts [format "readback timing: setup %.4f hold %.4f" [expr {[sta::worst_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}]]
