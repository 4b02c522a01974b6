# Synthesis of dbf with gatesyn
# Words: top, constraints, netlist, report folder, threads, then the RTL files.
lassign $argv top sdc netlist reports threads
set sources [lrange $argv 5 end]
set platform $::env(FLOW_HOME)/platforms/asap7

# Slow corner, LVT only, macros last (the first library sets the units). Mixed with RVT the
# mapping came out 91% RVT while the clock was still missed, so RVT is read only for the clock
# gates that the RTL instantiates. Layout repair may add SLVT later, within its 32% share.
set libraries {}
foreach group {INVBUF SIMPLE AO OA SEQ} {
  lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
}
lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib*]
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram_256x128.lib
read_liberty {*}$libraries

# Physical views for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeram_256x128.lef

# The flow's barred cells, and scan flops, which come only with the scan swap after the floorplan
set_dont_use [concat $::env(DONT_USE_CELLS) SDF* *_ASAP7_75t_R]

set_thread_count $threads

# Registers keep their RTL names and values, so the netlist can be compared with the RTL
# register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Modules stay as groups of cells for the report only. Logic is optimised across them, and the
# netlist is written flat.
set_keep_hierarchy -all -across

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# The functional constraints define axi_clk on the driver of this net.
set_dont_touch [get_nets axi_clk]

# Clock gates instantiated in the RTL, including any that is always enabled
set_dont_touch [get_cells -hierarchical u_icg]

synthesize

file mkdir $reports
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
write_netlist -flat $netlist

# Cells and area by module, over all instances and variants, with the Vt mix of the whole
array set own {}
array set children {}
array set vts {}
set file [open $reports/synth_cells.txt]
set variant ""
set listing 0
foreach line [split [read $file] \n] {
  if {[string trim $line] eq ""} {
    set listing 0
  }
  if {[regexp {^=== (.+) ===} $line -> variant]} {
    set own($variant) {0 0.0 0 0.0}
    set children($variant) {}
  } elseif {$variant eq "design hierarchy"} {
    if {[regexp {^\s+(\d+)\s+[0-9.]+\s+\S+_ASAP7_75t_(\w+)$} $line -> count vt]} {
      set vts($vt) [expr {[info exists vts($vt)] ? $vts($vt) + $count : $count}]
    }
  } elseif {[regexp {^\s+\d+\s+-\s+submodules$} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\d+)\s+-\s+(\S+)$} $line -> count child]} {
    lappend children($variant) $child $count
  } elseif {[regexp {^\s+(\d+)\s+([0-9.]+)\s+(\S+)$} $line -> count cell_area cell] && $cell ne "cells"} {
    lassign $own($variant) cells area macros macro_area
    if {[string match *_ASAP7_75t_* $cell]} {
      set own($variant) [list [expr {$cells + $count}] [expr {$area + $cell_area}] $macros $macro_area]
    } else {
      set own($variant) [list $cells $area [expr {$macros + $count}] [expr {$macro_area + $cell_area}]]
    }
  }
}
close $file

array set totals {}
proc add_instance {variant copies} {
  global own children totals
  regsub {\$\d+$} $variant "" module
  if {![info exists totals($module)]} {
    set totals($module) {0 0 0.0 0 0.0}
  }
  lassign $totals($module) instances cells area macros macro_area
  lassign $own($variant) own_cells own_area own_macros own_macro_area
  set totals($module) [list [expr {$instances + $copies}] [expr {$cells + $copies * $own_cells}] \
    [expr {$area + $copies * $own_area}] [expr {$macros + $copies * $own_macros}] \
    [expr {$macro_area + $copies * $own_macro_area}]]
  foreach {child count} $children($variant) {
    add_instance $child [expr {$copies * $count}]
  }
}
add_instance $top 1

set file [open $reports/synth_modules.txt w]
puts $file [format "%-28s %9s %9s %10s %7s %10s" module instances cells cell_um2 macros macro_um2]
set all {0 0.0 0 0.0}
foreach module [lsort [array names totals]] {
  lassign $totals($module) instances cells area macros macro_area
  puts $file [format "%-28s %9d %9d %10.1f %7d %10.1f" $module $instances $cells $area $macros $macro_area]
  set all [list [expr {[lindex $all 0] + $cells}] [expr {[lindex $all 1] + $area}] \
    [expr {[lindex $all 2] + $macros}] [expr {[lindex $all 3] + $macro_area}]]
}
puts $file [format "%-28s %9s %9d %10.1f %7d %10.1f" total "" {*}$all]
set counted 0
foreach vt [array names vts] {
  incr counted $vts($vt)
}
foreach vt [lsort [array names vts]] {
  puts $file [format "Vt %-4s %7d cells, %.1f%%" $vt $vts($vt) [expr {100.0 * $vts($vt) / $counted}]]
}
close $file
