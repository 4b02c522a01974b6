# Synthesis exactly as tools/synth.tcl, with the inner stages kept for the equivalence checker
# Words: stage folder, then the words of tools/synth.tcl

set stages [lindex $argv 0]
set argv [lrange $argv 1 end]

rename synthesize synthesize_plain
proc synthesize {args} {
  synthesize_plain -stages $::stages {*}$args
}

source [file join [file dirname [info script]] synth.tcl]
