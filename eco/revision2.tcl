# Register interface revision 2 in metal on release 1.1's routed layout, with its spare cells

set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clocks.tcl
source $::env(FLOW_DIR)/spares.tcl
read_def $::env(ECO_START)
keep_spares
source $::env(LAYOUT_SETTINGS)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_ADJUSTMENT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]

# Nets that synthesis named and that the patch relies on. Each was read from release 1.1's netlist,
# where its function was checked against the registers that feed it.
set generated {
  write_irq_status    _069260_  "aw_held and w_held, write_word IRQ_STATUS"
  write_irq_enable    _069328_  "aw_held and w_held, write_word IRQ_ENABLE, write_strb[0]"
  write_irq_enable_n  _069329_  "the inverse of write_irq_enable"
  read_id             _069557_  "read_word ID"
  read_irq_status     _069560_  "read_word IRQ_STATUS"
  read_irq_enable     _069539_  "read_word IRQ_ENABLE"
  axi_reset           net4422   "s_axi_aresetn inverted, the reset of the interrupt registers"
}
foreach {key name function} $generated {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name ($function) in $::env(ECO_START)"
  }
  set nets($key) $net
}

# Registers by their RTL names, without the suffix that synthesis appends
proc register {name} {
  set found {}
  foreach inst $::registers {
    if {[string first "${name}\$_" [string map {\\ {}} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "eco: no pin $name on [$inst getName]"
  }
  return $iterm
}

proc net_of {inst name} {
  set net [[pin $inst $name] getNet]
  if {$net eq "NULL"} {
    error "eco: pin $name of [$inst getName] is unconnected"
  }
  return $net
}

# The cell that drives a net, and the net on one of its inputs
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no driver"
}

proc expect_master {inst pattern} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    error "eco: [$inst getName] is [[$inst getMaster] getName], not $pattern"
  }
}

set registers {}
foreach inst [$block getInsts] {
  if {[string match {u_*$_*} [$inst getName]]} {
    lappend registers $inst
  }
}

# Registers and ports that the patch joins
set status_4 [register {u_regs.irq_status[4]}]
set enable_4 [register {u_regs.irq_enable[4]}]
set irq_register [register u_regs.irq]
set load_done [register u_core_settings.load_done_held]
set write_data_5 [register {u_regs.u_slave.write_data[5]}]
set write_strobe_0 [register {u_regs.u_slave.write_strb[0]}]
foreach bit {0 1 5} {
  set read_register($bit) [register "u_regs.u_slave.s_axi_rdata\[$bit\]"]
}

# Nets found from them. Each read data flop takes, at B2 of the AO32 before it, its bit of the
# register read mux. irq's flop takes the inverse of the OR over the enabled bits through an inverter.
set nets(load_done_n) [net_of $load_done QN]
set nets(write_data5_n) [net_of $write_data_5 QN]
set strobe_inverter {}
foreach iterm [[net_of $write_strobe_0 QN] getITerms] {
  if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
    lappend strobe_inverter [$iterm getInst]
  }
}
if {[llength $strobe_inverter] != 1} {
  error "eco: [llength $strobe_inverter] inverters on write_strb\[0\]"
}
set nets(strobe0) [net_of [lindex $strobe_inverter 0] Y]
foreach bit {0 1 5} {
  set read_mux($bit) [driver [net_of $read_register($bit) D]]
  expect_master $read_mux($bit) AO32*
  set nets(read_data$bit) [net_of $read_mux($bit) B2]
}
set irq_inverter [driver [net_of $irq_register D]]
expect_master $irq_inverter INV*
set nets(irq_term_n) [net_of $irq_inverter A]

# Spare cells, and the nets whose wires the patch destroys
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName]]} {
    lappend spares $inst
  }
}
set touched {}
set used {}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc is_free {inst} {
  if {$inst in $::used} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && ![string match spare_*_tie_* [$net getName]]} {
      return 0
    }
  }
  return 1
}

# The free spare of a master nearest a point, and its group's tie net of a level
proc take_spare {master x y} {
  set best {}
  set best_distance 1e30
  foreach inst $::spares {
    if {![string match ${master}_* [[$inst getMaster] getName]] || ![is_free $inst]} continue
    lassign [center $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free $master spare"
  }
  lappend ::used $best
  return [list $best [expr {$best_distance / $::dbu}]]
}

proc tie {inst level} {
  regexp {^(spare_\d+)_} [$inst getName] -> group
  set net [[ord::get_db_block] findNet ${group}_tie_$level]
  if {$net eq "NULL"} {
    error "eco: no tie net for [$inst getName]"
  }
  return $net
}

# Spares and their tie nets are dont_touch, which the database also holds against rewiring, so the
# mark is lifted for the one connection and put back.
proc connect {inst name net} {
  set iterm [pin $inst $name]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    lappend ::touched $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched $net
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# A net of the patch, made on first use
proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

# Net of a pin list entry: a key of nets(), tie_high or tie_low of the cell's group, or a net of
# the patch
proc resolve {inst item} {
  if {[info exists ::nets($item)]} {
    return $::nets($item)
  }
  if {$item in {tie_high tie_low}} {
    return [tie $inst [lindex [split $item _] 1]]
  }
  return [eco_net $item]
}

# One spare gate, the free one nearest the cells of the logic that it joins, wired pin by pin
proc gate {name master pins near} {
  set xs {}
  set ys {}
  foreach inst $near {
    lassign [center $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [take_spare $master $x $y] inst distance
  foreach {pin item} $pins {
    connect $inst $pin [resolve $inst $item]
  }
  set ::gates($name) $inst
  puts $::report [format "%-20s %-14s %-22s %6.1f um" $name $master [$inst getName] $distance]
  return $inst
}

proc nearest_axi_leaf {inst} {
  lassign [center $inst] x y
  set best {}
  set best_distance 1e30
  foreach net [[ord::get_db_block] getNets] {
    if {![string match clknet_leaf_*_axi_clk [$net getName]]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [center [$iterm getInst]] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

# Slack of the ends that the patch reaches, at the corners of the session
proc report_ends {} {
  set ends [list [pin $::irq_register D] [pin $::read_register(0) D] [pin $::read_register(1) D] \
              [pin $::read_register(5) D] [pin $::gates(update_done) D] [pin $::gates(update_done_enable) D]]
  foreach iterm $ends {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set setup [expr {[get_property [get_pins $name] slack_max] * 1.0}]
    set hold [expr {[get_property [get_pins $name] slack_min] * 1.0}]
    puts $::report [format "%-60s setup %8.1f ps  hold %8.1f ps" $name $setup $hold]
  }
}

# Edits from here on are followed by the global router
global_route -start_incremental

puts $report "gate                 master         spare                  distance to its logic"

# UPDATE_DONE and its enable: two spare flops beside irq_status[4] and irq_enable[4], each on the
# nearest axi_clk leaf. They stay out of the scan chains, SE and SI tied low.
set status_flop [gate update_done SDFHx1 {D update_done_d QN update_done_n} [list $status_4]]
connect $status_flop CLK [nearest_axi_leaf $status_flop]
set enable_flop [gate update_done_enable SDFHx1 {D update_done_enable_d QN update_done_enable_n} [list $enable_4]]
connect $enable_flop CLK [nearest_axi_leaf $enable_flop]

# IRQ_STATUS[5]: a W1C bit that the load acknowledge sets, a set winning over the clear
set near [list $status_flop]
gate status_write_n NAND2x1 {A write_irq_status B strobe0 Y status_write_n} $near
gate update_done_clear NOR2x1 {A status_write_n B write_data5_n Y update_done_clear} $near
gate update_done_keep NOR2x1 {A update_done_clear B update_done_n Y update_done_keep} $near
gate load_done INVx2 {A load_done_n Y load_done} $near
gate update_done_next_n NOR2x1 {A update_done_keep B load_done Y update_done_next_n} $near
gate update_done_reset NOR2x1 {A update_done_next_n B axi_reset Y update_done_d} $near

# IRQ_ENABLE[5]
set near [list $enable_flop]
gate enable_next_n AO22x1 {A1 write_irq_enable A2 write_data5_n B1 write_irq_enable_n B2 update_done_enable_n \
  Y update_done_enable_next_n} $near
gate enable_reset NOR2x1 {A update_done_enable_next_n B axi_reset Y update_done_enable_d} $near

# irq: bit 5 joins the OR ahead of irq's inverter, as an AND of the inverted terms
set near [list $irq_inverter]
gate irq_update_n NAND2x1 {A update_done_d B update_done_enable_d Y irq_update_n} $near
gate irq_term AO22x1 {A1 irq_term_n A2 irq_update_n B1 tie_low B2 tie_low Y irq_term_with_update_n} $near
connect $irq_inverter A [eco_net irq_term_with_update_n]

# Read back of bit 5 from IRQ_STATUS and IRQ_ENABLE, ORed into the read mux's bit 5
set near [list $read_mux(5)]
gate read_status AO22x1 {A1 read_irq_status A2 update_done B1 read_data5 B2 tie_high Y read_data5_status} $near
gate read_enable AO22x1 {A1 read_irq_enable A2 update_done_enable B1 read_data5_status B2 tie_high \
  Y read_data5_new} $near
gate update_done_q INVx2 {A update_done_n Y update_done} $near
gate update_done_enable_q INVx2 {A update_done_enable_n Y update_done_enable} $near
connect $read_mux(5) B2 [eco_net read_data5_new]

# ID 0x44424602: bit 0 reads 0 and bit 1 reads 1 at the ID address
set near [list $read_mux(0)]
gate read_data0_n INVx2 {A read_data0 Y read_data0_n} $near
gate read_id_bit0 NOR2x1 {A read_data0_n B read_id Y read_data0_new} $near
connect $read_mux(0) B2 [eco_net read_data0_new]
gate read_id_bit1 AO22x1 {A1 read_data1 A2 tie_high B1 read_id B2 tie_high Y read_data1_new} [list $read_mux(1)]
connect $read_mux(1) B2 [eco_net read_data1_new]

set touched [lsort -unique $touched]
puts $report "spares used: [llength $used]"
set used_list [open $::env(ECO_USED) w]
foreach inst $used {
  puts $used_list [$inst getName]
}
close $used_list
puts $report "nets touched: [llength $touched]"
foreach net $touched {
  puts $report "  [$net getName]"
}

# Wires of the touched nets only, then incremental global and detailed routing
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
connect_supplies
detailed_route -output_drc $::env(ECO_REPORTS)/eco_revision2_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
set violations [detailed_route_num_drvs]
puts $report "router violations: $violations"
if {$violations} {
  close $report
  error "eco: $violations router violations"
}

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_ends
close $report
puts [string trim [read [open $::env(ECO_REPORT)]]]

write_def $::env(ECO_OUT)/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(ECO_OUT)/final.v
