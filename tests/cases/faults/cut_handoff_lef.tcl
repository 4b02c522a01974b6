# deliberate test bug: the abstract loses the second half of its pins
#
# The fault's build appends this file to flow/handoff.tcl, so it runs at the end of each corner
# session. It names only the make environment, so it still holds if that script changes.

set cut_lef $::env(HANDOFF)/$::env(DESIGN_NAME).lef
set cut_mark "# cut short by a deliberate test bug"
if {[file exists $cut_lef]} {
  set cut_file [open $cut_lef]
  set cut_text [read $cut_file]
  close $cut_file
  set cut_pins [regexp -all -inline -indices -line {^\s*PIN\s} $cut_text]
  if {[string first $cut_mark $cut_text] < 0 && [llength $cut_pins] > 1} {
    set cut_at [lindex $cut_pins [expr {[llength $cut_pins] / 2}] 0]
    set cut_file [open $cut_lef w]
    puts -nonewline $cut_file [string range $cut_text 0 [expr {$cut_at - 1}]]
    puts $cut_file "END $::env(DESIGN_NAME)\nEND LIBRARY\n$cut_mark"
    close $cut_file
    puts "handoff: $cut_lef cut before pin [expr {[llength $cut_pins] / 2}] of [llength $cut_pins]"
  }
}
