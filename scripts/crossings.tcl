# Paths between core_clk and axi_clk on the final layout, one corner a session

source $::env(FLOW_DIR)/corners.tcl
if {[llength $corners] != 1} {
  error "crossings: the session holds the corners {$corners}; set SESSION_CORNER"
}
set corner $corners
set spef $::env(RESULTS)/final_$corner.spef
foreach file [list $::env(RESULTS)/final.def $spef] {
  if {![file readable $file]} {
    error "crossings: missing input $file"
  }
}

read_def $::env(RESULTS)/final.def
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef -corner $corner $spef

set side [dict get {slow max fast min} $corner]
set check [dict get {slow setup fast hold} $corner]
set report [open $::env(REPORTS)/crossings_$corner.txt w]
foreach {from to} {core_clk axi_clk axi_clk core_clk} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
               -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  if {![llength $paths]} {
    error "crossings: no $check path from $from to $to"
  }
  set worst [lindex $paths 0]

  # Hold buffers on the worst path to each endpoint of the crossing
  set buffers {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne "" && [string match hold* [get_full_name $cell]]} {
        lappend buffers [get_full_name $cell]
      }
    }
  }
  puts $report [format "%s %-8s -> %-8s %-5s worst %7.1f ps at %s, %d endpoints, %d hold buffers on their paths" \
    $corner $from $to $check [get_property $worst slack] [get_full_name [get_property $worst endpoint]] \
    [llength $paths] [llength [lsort -unique $buffers]]]
}
close $report
