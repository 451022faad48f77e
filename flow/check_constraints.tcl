# Constraint check of the placed design in one mode, where every endpoint must be timed and every SDC name must match

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

# Warnings between these two lines fail the check
puts "SDC read begin"
read_sdc $::env(SDC)
puts "SDC read end"

set report $::env(REPORT)
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
set file [open $report]
set findings [read $file]
close $file
if {[regexp {Warning} $findings]} {
  puts $findings
  error "check_setup found gaps in the constraints ($report)"
}
puts "Constraints: every endpoint is timed"
