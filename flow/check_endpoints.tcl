# ============================================================================
# check_endpoints.tcl - every endpoint timed, unread inputs aside
# ============================================================================

# With two corners loaded the timer lists input ports that nothing reads
# (reg_wdata[31:16]) as unconstrained endpoints. Those are set aside by
# their connections; anything else listed stops the stage.
set unread {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} {
    lappend unread [$bterm getName]
  }
}
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks \
  > $::env(STAGE_OUT)/check_setup.txt
set findings [open $::env(STAGE_OUT)/check_setup.txt]
set faults {}
while {[gets $findings line] >= 0} {
  set line [string trim $line]
  # Summary lines of the count, in the report's own form and as a message
  if {$line eq "" || [regexp {^Warning: There are \d+ unconstrained endpoints\.$} $line]
      || [regexp {^\[\w+ [\w-]+\] .*\d+ unconstrained endpoint} $line]} {
    continue
  }
  if {[lsearch -exact $unread $line] < 0} {
    lappend faults $line
  }
}
close $findings
if {[llength $faults] > 0} {
  puts [join $faults \n]
  error "endpoints: [llength $faults] findings beyond the [llength $unread] unread inputs"
}
puts "endpoints: all timed but [llength $unread] unread inputs"
