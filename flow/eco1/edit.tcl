# ============================================================================
# edit.tcl  Decision-enable cells added to the routed block
# ============================================================================

source flow/top/corners.tcl
read_db $::env(ECO_START)
source flow/top/settings.tcl
set block   [ord::get_db_block]
set db      [ord::get_db]
set dbu     [$block getDbUnitsPerMicron]
set build   $::env(TOP_BUILD)
set reports $::env(TOP_REPORTS)

# The global router follows every change from here on, with the setting of
# release 1.0's hold ECO.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# ----------------------------------------------------------------------------
# Objects of the start database
# ----------------------------------------------------------------------------

# Registers keep the names that synthesis gave them, so each is found by the
# RTL name it carries. The database escapes the brackets of bus bits.
proc find_register {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match $pattern $name] && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco1: [llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco1: [$inst getName]/$pin is not connected" }
  return $net
}

set track_enable [find_register {regfile.track_enable$*}]
set tracker_gain [find_register {regfile.tracker_gain\[3\]$*}]
set capture_lane [find_register {capture.capture_lane\[3\]$*}]
set dec_valid    [find_register {dec_valid$*}]
set dec_mark     [find_register {dec_mark$*}]
set read_data    [find_register {bridge_core.core_rdata\[3\]$*}]
set request_seen [find_register {bridge_core.request_seen$*}]
set acknowledge  [find_register {acknowledge$*}]
set address {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend address [find_register "access_addr\\\[$bit\\\]\$*"]
}

# Bit 3 of the write data with the core reset applied ("reset ? 0 : wdata[3]")
# already drives the two other registers that load that bit and reset to 0.
set write_bit [pin_net $tracker_gain D]
if {[pin_net $capture_lane D] ne $write_bit} {
  error "eco1: tracker_gain\[3\] and capture_lane\[3\] load different nets"
}

# The core reset as the bridge's access decode reads it, followed through
# buffers to the leaf nearest the read-back logic.
set reset_net [$block findNet bridge_core.reset]
if {$reset_net eq "NULL"} { error "eco1: no net bridge_core.reset" }

# ----------------------------------------------------------------------------
# New cells and nets
# ----------------------------------------------------------------------------

set created {}
proc new_net {name} {
  global block created
  set net [odb::dbNet_create $block $name]
  lappend created $name
  $net setSigType SIGNAL
  return $net
}

# Instance names differ from every net name, since SPEF reads NAME:N as a pin
# of an instance where both exist.
proc new_cell {master name connections} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

# Each pin that moves to a new net, or an old net that gains a load, is
# recorded for the route and the report.
set touched {}
proc move_pin {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} { lappend touched [$old getName] }
  $iterm disconnect
  $iterm connect $net
}

# DEC_EN register on CONTROL's gated clock, next in the scan chain after
# track_enable and on the same clock. The first cell of the chain's path
# after track_enable, a hold buffer or the next register's SI pin, moves to
# the new register's QN. Behind a hold buffer the next register sits on a
# later clock branch, and on the first trial a register placed after the
# buffer missed hold at FF by 11.5 ps in that hop.
set enable_n  [new_net regfile.decision_enable_n]
set enable    [new_net regfile.decision_enable]
set chain_net [pin_net $track_enable QN]
set chain_pin {}
foreach iterm [$chain_net getITerms] {
  set cell [$iterm getInst]
  if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} { lappend chain_pin [list $cell SI] }
  if {[string match {BUF*} [[$cell getMaster] getName]] && [$iterm isInputSignal]} { lappend chain_pin [list $cell A] }
}
if {[llength $chain_pin] != 1} {
  error "eco1: [llength $chain_pin] scan paths leave track_enable on [$chain_net getName]"
}
# Synthesis names the register after the net on its output, which is
# broadcast's input, and the ECO gives it the same name for the equivalence
# check.
set register [new_cell SDFHx1_ASAP7_75t_L {broadcast.decision_enable$_SDFF_PN0_} [list \
  CLK [pin_net $track_enable CLK] D $write_bit SE [pin_net $track_enable SE] SI $chain_net QN $enable_n]]
move_pin {*}[lindex $chain_pin 0] $enable_n
lappend touched [[pin_net $track_enable CLK] getName] [$write_bit getName] [[pin_net $track_enable SE] getName]
set inverter [new_cell INVx1_ASAP7_75t_R eco1_decision_enable_inverter [list A $enable_n Y $enable]]

# Flags: the last register of each delay line loads its input and DEC_EN
set gates {}
foreach {flag name} [list $dec_valid valid $dec_mark mark] {
  set previous [pin_net $flag D]
  set next [new_net eco1_dec_${name}_next]
  lappend gates [new_cell AND2x2_ASAP7_75t_R eco1_dec_${name}_gate [list A $previous B $enable Y $next]]
  move_pin $flag D $next
}

# Read-back: an access of CONTROL (0x0001) on the core side, that is the
# synchronized request, no acknowledge yet and no core reset, loads DEC_EN
# into bit 3 of the read data, where release 1.0 loads 0.
set address_n [lmap flop $address {pin_net $flop QN}]
set high [new_net eco1_address_high_zero]
set mid  [new_net eco1_address_mid_zero]
set low  [new_net eco1_address_low_zero]
set live [new_net eco1_access_live]
set hit  [new_net eco1_control_access]
set read [new_net eco1_read_data_next]
lappend gates [new_cell AND5x1_ASAP7_75t_R eco1_address_high_gate [list \
  A [lindex $address_n 15] B [lindex $address_n 14] C [lindex $address_n 13] D [lindex $address_n 12] E [lindex $address_n 11] Y $high]]
lappend gates [new_cell AND5x1_ASAP7_75t_R eco1_address_mid_gate [list \
  A [lindex $address_n 10] B [lindex $address_n 9] C [lindex $address_n 8] D [lindex $address_n 7] E [lindex $address_n 6] Y $mid]]
lappend gates [new_cell AND5x1_ASAP7_75t_R eco1_address_low_gate [list \
  A [lindex $address_n 5] B [lindex $address_n 4] C [lindex $address_n 3] D [lindex $address_n 2] E [lindex $address_n 1] Y $low]]
lappend gates [new_cell NOR3x1_ASAP7_75t_R eco1_access_live_gate [list \
  A [pin_net $request_seen QN] B $reset_net C [lindex $address_n 0] Y $live]]
lappend gates [new_cell AND5x1_ASAP7_75t_R eco1_control_access_gate [list \
  A $high B $mid C $low D $live E [pin_net $acknowledge QN] Y $hit]]
set previous [pin_net $read_data D]
lappend gates [new_cell AO21x1_ASAP7_75t_R eco1_read_data_gate [list A1 $hit A2 $enable B $previous Y $read]]
move_pin $read_data D $read
foreach net [concat $address_n [list [pin_net $request_seen QN] $reset_net [pin_net $acknowledge QN]]] {
  lappend touched [$net getName]
}
set added [concat [list $register $inverter] $gates]

# ----------------------------------------------------------------------------
# Placement in the fill
# ----------------------------------------------------------------------------

# Filler cells by row, as {x1 x2 inst} sorted by x
set rows [dict create]
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
dict for {y fillers} $rows {
  dict set rows $y [lsort -integer -index 0 $fillers]
}
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]

# Runs of abutting fillers in a row, as {x1 x2 fillers}
proc filler_runs {fillers} {
  set runs {}
  set run {}
  foreach filler $fillers {
    lassign $filler x1 x2 inst
    if {[llength $run] && [lindex $run 1] == $x1} {
      lset run 1 $x2
      lset run 2 [concat [lindex $run 2] [list $inst]]
    } else {
      if {[llength $run]} { lappend runs $run }
      set run [list $x1 $x2 [list $inst]]
    }
  }
  if {[llength $run]} { lappend runs $run }
  return $runs
}

# Each cell goes to the free place nearest the mean of its pins' other
# cells, in a run of fillers wide enough for it. The fillers that it covers
# are removed, and the sites that they leave over are filled again at the end.
set removed {}
foreach inst $added {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE" || [$cell getPlacementStatus] eq "UNPLACED"} continue
      lassign [$cell getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set target_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set target_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set width [[$inst getMaster] getWidth]

  set best {}
  dict for {y fillers} $rows {
    if {abs($y - $target_y) > 20 * [$site getHeight]} continue
    foreach run [filler_runs $fillers] {
      lassign $run x1 x2 cells
      if {$x2 - $x1 < $width} continue
      set flavours [lsort -unique [lmap cell $cells {regsub {^.*_} [[$cell getMaster] getName] {}}]]
      if {[llength $flavours] != 1} continue
      set x [expr {min(max($target_x, $x1), $x2 - $width)}]
      set x [expr {$x1 + (($x - $x1) / $site_width) * $site_width}]
      set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
      if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $x $y $flavours] }
    }
  }
  if {![llength $best]} { error "eco1: no run of fillers near [$inst getName]" }
  lassign $best distance x y flavour

  # The cell takes the threshold voltage of the fillers that it replaces, so
  # that no sliver of another implant is left between it and its neighbours.
  set master [regsub {_[A-Z]+$} [[$inst getMaster] getName] _$flavour]
  if {$master ne [[$inst getMaster] getName]} {
    $inst swapMaster [$db findMaster $master]
  }

  set left {}
  foreach filler [dict get $rows $y] {
    lassign $filler x1 x2 cell
    if {$x1 < $x + $width && $x < $x2} {
      lappend removed [list [$cell getName] [[$cell getMaster] getName] $x1 $y]
      odb::dbInst_destroy $cell
    } else {
      lappend left $filler
    }
  }
  dict set rows $y $left
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "eco1: %-40s %-22s at (%.3f, %.3f) um, %.2f um from its pins' mean" [$inst getName] \
    [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$distance / double($dbu)}]]
}

# Fill the sites left over, in each Vt as the finish stage does
set before [llength [$block getInsts]]
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement -prefix ECO1_FILLER_ $fillers
set refilled [expr {[llength [$block getInsts]] - $before}]
global_connect
check_placement -verbose

# Wires on M1 and M2 over a new cell stood over fill, and block its pins. On
# the first trial the window route put a via of the scan enable on a clock
# wire that ran over the new register, a short that only the whole-die check
# found, so each such net is routed again too.
set over_cells {}
set walker     [odb::new_dbWirePathItr]
set wire_path  [odb::new_dbWirePath]
set wire_shape [odb::new_dbWirePathShape]
set boxes [lmap inst $added {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} continue
  $walker begin $wire
  set hit 0
  while {!$hit && [$walker getNextPath $wire_path]} {
    while {[$walker getNextShape $wire_shape]} {
      set shape [odb::dbWirePathShape_shape_get $wire_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni {M1 M2}} continue
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {[$shape xMin] < $x2 && $x1 < [$shape xMax] && [$shape yMin] < $y2 && $y1 < [$shape yMax]} { set hit 1 }
      }
      if {$hit} break
    }
  }
  if {$hit} {
    lappend touched [$net getName]
    lappend over_cells [$net getName]
  }
}

# ----------------------------------------------------------------------------
# Global route of the touched nets
# ----------------------------------------------------------------------------

# Every touched net is routed again as a whole by the window route.
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco1.rpt
write_db $build/eco_placed_1.odb

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set new_nets [lsort $created]
set out [open $reports/eco1_edit.txt w]
puts $out "cells added: [llength $added], fillers removed: [llength $removed], fillers added: $refilled"
foreach inst $added {
  set box [$inst getBBox]
  puts $out [format "  added    %-40s %-22s (%.3f, %.3f) - (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach filler $removed {
  lassign $filler name master x y
  puts $out [format "  removed  %-40s %-22s (%.3f, %.3f)" $name $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts $out "nets to route: [expr {[llength $touched] + [llength $new_nets]}] ([llength $new_nets] new, [llength $touched] with changed pins)"
foreach name $new_nets { puts $out "  new      $name" }
foreach name $touched  { puts $out "  [expr {$name in $over_cells ? {over    } : {changed }}] $name" }
close $out
puts "eco1: [llength $added] cells added, [llength $removed] fillers removed and $refilled added,\
  [expr {[llength $touched] + [llength $new_nets]}] nets to route"
