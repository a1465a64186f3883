# One mode's constraints on a placed database: every object that the SDC names
# must exist, and every endpoint must be constrained.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(DB)

set failures 0
utl::redirectStringBegin
set read_error [catch { read_sdc $::env(SDC) } message]
set log [utl::redirectStringEnd]
foreach line [split $log \n] {
  if {[regexp {WARNING|ERROR|[Ww]arning:} $line]} {
    puts "FAIL sdc: $line"
    incr failures
  }
}
if {$read_error} {
  puts "FAIL sdc: $message"
  incr failures
}

# The flow's own SDC lets core_clk through the word clock root muxes on
# purpose, so only the sign-off modes are held to one clock per register.
set checks {-unconstrained_endpoints -no_clock -loops -generated_clocks}
if {![string match *.flow.sdc $::env(SDC)]} { lappend checks -multiple_clock }
utl::redirectStringBegin
check_setup -verbose {*}$checks
set log [string trim [utl::redirectStringEnd]]
if {$log ne ""} {
  puts "FAIL check_setup:"
  puts [join [lrange [split $log \n] 0 20] \n]
  incr failures
}

utl::redirectStringBegin
report_checks -unconstrained -format end -path_delay max -group_path_count 5
set log [utl::redirectStringEnd]
puts "[file tail $::env(SDC)]: [expr {$failures ? "$failures failures" : "clean"}]"
if {$failures} { exit 1 }
