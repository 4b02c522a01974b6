# Coupling terms of the place-and-route tool's timing, for the crosstalk repair stage

# With state 1 the timing takes the coupling between wires as sign-off would find it, and every other
# factor of the tool's sign-off aim stays neutral, so that against plain timing only coupling moves.
# Under the aim, the tool's repairs also cure nets that their neighbours throw.
proc coupling_terms {state} {
  if {$state} {
    set_signoff_aim -share 1 -early 1 -coupling 2 -stacks 0 -ports 0 -pins 0
    set_signoff_parts -fitted_terms 0 -crosstalk_terms 1 -follow_tree 0
  } else {
    set_signoff_aim -off
    set_signoff_parts -reset
  }
}
