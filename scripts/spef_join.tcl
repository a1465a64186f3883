# PARASITICS ACROSS THE BOUNDARY
# A net that enters a partition has its outer segment in the top's SPEF and
# its inner segment in the partition's, under the partition's port. OpenSTA
# keeps the parasitics of a net under its highest net, so the inner segment
# read with -path is never used, and the loads behind the port are timed
# without their wire. spef_join writes each such net again as one network
# under the top's net name, with the inner segment of every partition that it
# enters hung on the partition pin. Coupling capacitance is grounded, as the
# reader does without -keep_capacitive_coupling.

proc spef_header {text file} {
  set head [string range $text 0 [string first "\n*D_NET" $text]]
  foreach {key pattern} {
    divider {\n\*DIVIDER\s+(\S)}
    delimiter {\n\*DELIMITER\s+(\S)}
    bus {\n\*BUS_DELIMITER\s+([^\n]*)}
    cap {\n\*C_UNIT\s+(\S+\s+\S+)}
    res {\n\*R_UNIT\s+(\S+\s+\S+)}
  } {
    if {![regexp $pattern $head -> value]} { error "$file: no [string toupper $key] line" }
    dict set header $key [string trim $value]
  }
  lassign [dict get $header cap] value unit
  dict set header cap_scale [expr {$value * [dict get {PF 1.0 FF 1e-3} [string toupper $unit]]}]
  lassign [dict get $header res] value unit
  dict set header res_scale [expr {$value * [dict get {OHM 1.0 KOHM 1e3} [string toupper $unit]]}]
  set map {}
  set start [string first "\n*NAME_MAP" $head]
  if {$start >= 0} {
    foreach {- index name} [regexp -all -inline {\n\*(\d+)\s+(\S+)} [string range $head $start end]] {
      dict set map $index $name
    }
  }
  dict set header map $map
  return $header
}

proc spef_name {token map} {
  if {[regexp {^\*(\d+)(.*)$} $token -> index rest]} {
    if {![dict exists $map $index]} { error "name *$index is not in the name map" }
    return "[dict get $map $index]$rest"
  }
  return $token
}

# Every D_NET block of a file for which the test holds, as {name conns caps
# resistors}. A connection is {kind name direction}, a capacitor {node node
# value} with an empty second node to ground, a resistor {node node value}.
# Values are in pF and ohm.
proc spef_nets {text header test} {
  set map [dict get $header map]
  set cap_scale [dict get $header cap_scale]
  set res_scale [dict get $header res_scale]
  set nets {}
  set start [string first "\n*D_NET" $text]
  while {$start >= 0} {
    set end [string first "\n*END" $text $start]
    if {$end < 0} { error "a D_NET block has no *END" }
    set block [string range $text $start $end]
    set start [string first "\n*D_NET" $text $end]
    if {![{*}$test $block]} continue
    set section ""
    set conns {}
    set caps {}
    set resistors {}
    foreach line [split $block \n] {
      set fields [regexp -all -inline {\S+} $line]
      if {![llength $fields]} continue
      switch -- [lindex $fields 0] {
        *D_NET { set name [spef_name [lindex $fields 1] $map]; continue }
        *CONN - *CAP - *RES - *INDUC { set section [lindex $fields 0]; continue }
      }
      switch -- $section {
        *CONN {
          if {[lindex $fields 0] in {*P *I}} {
            lappend conns [list [lindex $fields 0] [spef_name [lindex $fields 1] $map] [lindex $fields 2]]
          }
        }
        *CAP {
          set value [lindex $fields end]
          if {![string is double -strict $value]} { error "$name: capacitance '$value' is not a number" }
          set second [expr {[llength $fields] == 4 ? [spef_name [lindex $fields 2] $map] : ""}]
          lappend caps [list [spef_name [lindex $fields 1] $map] $second [expr {$value * $cap_scale}]]
        }
        *RES {
          set value [lindex $fields 3]
          if {![string is double -strict $value]} { error "$name: resistance '$value' is not a number" }
          lappend resistors [list [spef_name [lindex $fields 1] $map] [spef_name [lindex $fields 2] $map] [expr {$value * $res_scale}]]
        }
      }
    }
    lappend nets [list $name $conns $caps $resistors]
  }
  return $nets
}

proc spef_has_port {block} {
  return [expr {[string first "\n*P " [string range $block 0 [string first "\n*CAP" $block]]] >= 0}]
}

proc spef_enters {tokens block} {
  set conns [string range $block 0 [string first "\n*CAP" $block]]
  foreach token $tokens {
    if {[string first "\n*I $token" $conns] >= 0} { return 1 }
  }
  return 0
}

# A node belongs to a net when it is one of its internal nodes or one of its
# connections. The other node of a coupling capacitor belongs to a neighbour.
proc spef_own_node {node net names} {
  set prefix "$net:"
  if {[string equal -length [string length $prefix] $prefix $node]
      && [string is digit -strict [string range $node [string length $prefix] end]]} { return 1 }
  return [dict exists $names $node]
}

# A node of an inner segment under the joined net: the port becomes the
# partition pin, an internal node gets a number of its own in the joined net,
# and a pin gets the instance path.
proc spef_inner_node {node rename inner outer offset path} {
  if {[dict exists $rename $node]} { return [dict get $rename $node] }
  set prefix "$inner:"
  set index [string range $node [string length $prefix] end]
  if {[string equal -length [string length $prefix] $prefix $node] && [string is digit -strict $index]} {
    return "$outer:[expr {$offset + $index}]"
  }
  return "$path$node"
}

proc spef_plain {name} { return [string map {\\ {}} $name] }

proc spef_join {top_file partition_file partitions out_file} {
  foreach {key file} [list top $top_file partition $partition_file] {
    set channel [open $file]
    set text($key) [read $channel]
    close $channel
    set header($key) [spef_header $text($key) $file]
  }
  foreach key {divider delimiter bus} {
    if {[dict get $header(top) $key] ne [dict get $header(partition) $key]} {
      error "the two files differ in [string toupper $key]"
    }
  }
  set divider [dict get $header(top) divider]
  set delimiter [dict get $header(top) delimiter]

  # Partition instances as the top's file may name them, mapped or not.
  set tokens {}
  dict for {index name} [dict get $header(top) map] {
    if {$name in $partitions} { lappend tokens "*$index$delimiter" }
  }
  foreach name $partitions { lappend tokens "$name$delimiter" }

  # An inner net that reaches several ports (a tie cell on two outputs) is hung
  # on each of them, since the ports are separate nets at the top.
  set ports {}
  foreach net [spef_nets $text(partition) $header(partition) spef_has_port] {
    foreach conn [lindex $net 1] {
      if {[lindex $conn 0] eq "*P"} { dict set ports [spef_plain [lindex $conn 1]] [list [lindex $conn 1] $net] }
    }
  }
  unset text(partition)
  set outer [spef_nets $text(top) $header(top) [list spef_enters $tokens]]
  unset text(top)

  set out [open $out_file w]
  puts $out "*SPEF \"ieee 1481-1999\"\n*DESIGN \"joined\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
  puts $out "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\""
  puts $out "*DIVIDER $divider\n*DELIMITER $delimiter\n*BUS_DELIMITER [dict get $header(top) bus]"
  puts $out "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
  set joined 0
  foreach net $outer {
    lassign $net name conns caps resistors
    set names {}
    foreach conn $conns { dict set names [lindex $conn 1] 1 }
    set all_conns $conns
    set grounded {}
    foreach cap $caps {
      lassign $cap first second value
      lappend grounded [list [expr {$second eq "" || [spef_own_node $first $name $names] ? $first : $second}] $value]
    }
    set all_resistors $resistors

    # INNER SEGMENTS
    set segment 0
    foreach conn $conns {
      lassign $conn kind pin
      set split [string last $delimiter $pin]
      set inst [string range $pin 0 [expr {$split - 1}]]
      if {$kind ne "*I" || $inst ni $partitions} continue
      set port [spef_plain [string range $pin [expr {$split + 1}] end]]
      if {![dict exists $ports $port]} continue
      lassign [dict get $ports $port] port_node inner
      lassign $inner inner_name inner_conns inner_caps inner_resistors
      set offset [expr {1000000 * [incr segment]}]
      set inner_names [dict create $port_node 1]
      foreach inner_conn $inner_conns { dict set inner_names [lindex $inner_conn 1] 1 }
      set rename [list $port_node $pin]
      set other 900000
      foreach inner_conn $inner_conns {
        lassign $inner_conn inner_kind inner_pin way
        if {$inner_kind eq "*I"} {
          dict set rename $inner_pin "$inst$divider$inner_pin"
          lappend all_conns [list *I "$inst$divider$inner_pin" $way]
        } elseif {$inner_pin ne $port_node} {
          dict set rename $inner_pin "$name:[expr {$offset + [incr other]}]"
        }
      }
      foreach cap $inner_caps {
        lassign $cap first second value
        set node [expr {$second eq "" || [spef_own_node $first $inner_name $inner_names] ? $first : $second}]
        lappend grounded [list [spef_inner_node $node $rename $inner_name $name $offset $inst$divider] $value]
      }
      foreach resistor $inner_resistors {
        lassign $resistor first second value
        lappend all_resistors [list [spef_inner_node $first $rename $inner_name $name $offset $inst$divider] \
          [spef_inner_node $second $rename $inner_name $name $offset $inst$divider] $value]
      }
    }
    if {!$segment} continue
    incr joined

    set total 0.0
    foreach cap $grounded { set total [expr {$total + [lindex $cap 1]}] }
    puts $out "*D_NET $name [format %.6g $total]\n*CONN"
    foreach conn $all_conns { puts $out [join $conn " "] }
    puts $out "*CAP"
    set id 0
    foreach cap $grounded { puts $out "[incr id] [lindex $cap 0] [format %.6g [lindex $cap 1]]" }
    puts $out "*RES"
    set id 0
    foreach resistor $all_resistors { puts $out "[incr id] [lindex $resistor 0] [lindex $resistor 1] [format %.6g [lindex $resistor 2]]" }
    puts $out "*END\n"
  }
  close $out
  return $joined
}
