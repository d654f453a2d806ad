# ============================================================================
# flat_timing.tcl  Flat timing across the tile hierarchy, one corner
# ============================================================================

# Session
# CHECK_LEVEL lane times the tile alone against its view constraints, which
# gives the boundary figures that its own model was written from. CHECK_LEVEL
# views times the block with the tile's Liberty view of the corner
# (CHECK_VIEW) in place of its netlist, as the block's sign-off does.
set corner  $::env(CHECK_CORNER)
set mode    $::env(CHECK_MODE)
set reports $::env(CHECK_REPORTS)
set level   [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : "top"}]
set tag     [string toupper $corner]
file mkdir $reports

set failures 0
proc verdict {name ok detail} {
  puts [format "%-4s  %-34s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# ----------------------------------------------------------------------------
# Pins at the tile boundary
# ----------------------------------------------------------------------------

proc inside {tile pin} {
  if {$tile eq [sta::top_instance]} { return 1 }
  return [expr {[string first "[get_full_name $tile]/" [get_full_name $pin]] == 0}]
}

# Leaf pins of the port's net inside the tile, of one direction
proc port_leaves {tile pin direction} {
  set found {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_hierarchical] || [$other is_top_level_port]} continue
    if {[sta::pin_direction $other] ne $direction} continue
    if {[inside $tile $other]} { lappend found $other }
  }
  $iterator finish
  return $found
}

# Arrivals of one side at a pin, as {rise|fall seconds} pairs
proc arrivals {pin side {kind data}} {
  set found {}
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set clocked [regexp {\(clock (prop|ideal)\)} [$path tag]]
        if {($kind eq "clock") != $clocked} continue
        lappend found [list $edge [$path arrival]]
      }
      $paths finish
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

set lib_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_folder/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_folder/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_folder/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_folder/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_folder/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}

# The SRAMs have a typical view only, which serves every corner.
read_liberty $lib_folder/fakeram_256x128.lib
read_liberty $lib_folder/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

if {$level eq "views"} {
  if {![file readable $::env(CHECK_VIEW)]} { error "CHECK_VIEW: cannot read $::env(CHECK_VIEW)" }
  read_liberty $::env(CHECK_VIEW)
} else {
  foreach name {LANE_NETLIST LANE_SPEF} {
    if {![file readable $::env($name)]} { error "$name: cannot read $::env($name)" }
  }
  read_verilog $::env(LANE_NETLIST)
}

if {$level eq "lane"} {
  link_design svr_lane
  read_spef $::env(LANE_SPEF)
  set tiles [list [sta::top_instance]]
} else {
  foreach name {TOP_NETLIST TOP_SPEF} {
    if {![file readable $::env($name)]} { error "$name: cannot read $::env($name)" }
  }
  read_verilog $::env(TOP_NETLIST)
  link_design moosomin_svr
  read_spef $::env(TOP_SPEF)

  # Tiles in lane order, each with the tile's own parasitics unless it is a view
  set tiles {}
  foreach tile [get_cells -filter "ref_name == svr_lane" *] {
    if {![regexp {g_lane\[(\d+)\]} [get_full_name $tile] -> lane]} {
      error "tile [get_full_name $tile] has no lane number in its name"
    }
    dict set by_lane $lane $tile
  }
  foreach lane [lsort -integer [dict keys $by_lane]] {
    set tile [dict get $by_lane $lane]
    if {$level ne "views"} {
      read_spef -path [get_full_name $tile] $::env(LANE_SPEF)
    }
    lappend tiles $tile
  }
  if {[llength $tiles] < 2 || [llength $tiles] % 2} {
    error "found [llength $tiles] tiles, expected an even number of lanes"
  }
}

# A driver without parasitics counts only if something loads it, since
# the tile leaves a few unused inputs unconnected inside.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found \d+ partially} $annotation -> count names]} {
  error "report_parasitic_annotation printed no driver list"
}
set loaded {}
foreach name [split [string trim $names] "\n"] {
  set name [string trim $name]
  if {$name eq ""} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { set pin [sta::get_port_pin [get_ports $name]] }
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      lappend loaded $name
      break
    }
  }
  $iterator finish
}
verdict "parasitics" [expr {![llength $loaded]}] \
  "[llength $loaded] loaded drivers without parasitics [lrange $loaded 0 4], [expr {$count - [llength $loaded]}] unloaded"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The block's budgets count from the built tree, so the clocks are
# propagated before the SDC measures their mean arrival.
set ::clock_tree_built 1
if {[info exists ::env(CHECK_SDC)]} {
  set sdc_files [split [string trim $::env(CHECK_SDC)]]
} elseif {$level eq "lane"} {
  set sdc_files [list constraints/svr_lane_func.sdc constraints/svr_lane_io.sdc]
} else {
  set sdc_files [list constraints/moosomin_svr_$mode.sdc]
}
foreach file $sdc_files {
  if {![file readable $file]} { error "cannot read SDC $file" }
  read_sdc $file
}
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through an ICG whose test enable is held at
# 1, which would leave every register behind a gate unclocked in shift mode.
# The scan enable is held at the scan flops' SE pins instead of the port.
if {$mode eq "shift" && $level ne "lane"} {
  unset_case_analysis [get_ports scan_en]
  set enables {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*" *]] {
    if {[$pin port_name] eq "SE"} { lappend enables $pin }
  }
  set_case_analysis 1 $enables

  # The port itself stays at 1 for the whole shift, so nothing launched
  # from it reaches the clock gates' test enables.
  set_false_path -from [get_ports scan_en]
}

# The tile's views are written with the scan enable free.
if {$level eq "lane"} {
  unset_case_analysis [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Setup and hold over the whole block
# ----------------------------------------------------------------------------

set summary [open $reports/summary.txt w]
puts $summary "corner $corner mode $mode level $level"
foreach {check side} {setup max hold min} {
  set wns [sta::worst_slack_cmd $side]
  set tns [sta::total_negative_slack_cmd $side]
  set endpoints [llength [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0]]
  puts $summary [format "%-6s wns_ps %10s tns_ps %12s failing_endpoints %d" $check [ps $wns] [ps $tns] $endpoints]
  if {$level eq "top"} {
    verdict "$check $corner $mode" [expr {$wns >= 0}] \
      "WNS [ps $wns] ps, TNS [ps $tns] ps, $endpoints failing endpoints"
  }
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/${check}_paths.txt
}
close $summary

# ----------------------------------------------------------------------------
# Tile-to-tile hops
# ----------------------------------------------------------------------------

# A hop is named by its launching and capturing side. Paths are collected
# through the capturing tile's input pins, or through the launching tile's
# output pins where the controller captures.
proc bus_pins {tile bus} {
  return [get_pins -quiet [get_full_name $tile]/$bus*]
}

# A bus with every receiving leaf pin constant is tied off, and an output
# bus that reaches no leaf pin outside its tile is left open.
proc bus_state {tile pins} {
  foreach pin $pins {
    if {[sta::pin_direction $pin] eq "input"} {
      foreach leaf [port_leaves $tile $pin input] {
        if {[sta::pin_sim_logic_value $leaf] ni {0 1}} { return live }
      }
    } else {
      set iterator [$pin connected_pin_iterator]
      while {[$iterator has_next]} {
        set other [$iterator next]
        if {[$other is_hierarchical] || [inside $tile $other]} continue
        if {[$other is_top_level_port] || [sta::pin_direction $other] eq "input"} {
          $iterator finish
          return live
        }
      }
      $iterator finish
    }
  }
  return [expr {[sta::pin_direction [lindex $pins 0]] eq "input" ? "tied" : "open"}]
}

# Early rising clock at the register that launches from this startpoint
proc launch_arrival {start} {
  set pins [list $start]
  set iterator [[$start instance] pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[sta::is_clock $pin]} { lappend pins $pin }
  }
  $iterator finish
  foreach pin $pins {
    set times [lmap item [arrivals $pin min clock] {expr {[lindex $item 0] eq "rise" ? [lindex $item 1] : ""}}]
    set times [lsearch -all -inline -not -exact $times ""]
    if {[llength $times]} { return [tcl::mathfunc::min {*}$times] }
  }
  return ""
}

proc hop {name through_tile bus} {
  set pins [bus_pins $through_tile $bus]
  if {![llength $pins]} { error "hop $name: no pins $bus on [get_full_name $through_tile]" }
  set state [bus_state $through_tile $pins]
  if {$state ne "live"} {
    puts $::hops [format "%-44s %10s %10s %10s %10s" $name $state - - -]
    return
  }
  set row [list $name]
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      lappend row none
      if {$side eq "min"} { lappend row - - }
      continue
    }
    set end [lindex $ends 0]
    lappend row [ps [$end slack]]
    if {$side eq "min"} {
      # Launch is the early clock at the launching register, capture the
      # hold requirement less the library hold time, after pessimism removal.
      set launch [launch_arrival [get_property $end startpoint]]
      if {$launch eq ""} { error "hop $name: no clock arrival at its launching register" }
      lappend row [ps $launch] [ps [expr {[$end data_required_time] - [$end margin]}]]
    }
  }
  puts $::hops [format "%-44s %10s %10s %10s %10s" {*}$row]
}

if {$level eq "top"} {
  set lanes [llength $tiles]
  set half  [expr {$lanes / 2}]
  set hops  [open $reports/hops.txt w]
  puts $hops [format "%-44s %10s %10s %10s %10s" hop setup_ps hold_ps launch_ps capture_ps]

  # Neighbours in each half, outer tile first
  set pairs {}
  for {set lane 0} {$lane < $half - 1} {incr lane} {
    lappend pairs $lane [expr {$lane + 1}]
  }
  for {set lane [expr {$lanes - 1}]} {$lane > $half} {incr lane -1} {
    lappend pairs $lane [expr {$lane - 1}]
  }
  foreach {outer inner} $pairs {
    set outer_tile [lindex $tiles $outer]
    set inner_tile [lindex $tiles $inner]
    hop "lane $outer sum_out -> lane $inner sum_in"                  $inner_tile sum_in
    hop "lane $inner coef_out -> lane $outer coef_in"                $outer_tile coef_in
    hop "lane $outer phase_to_inner -> lane $inner phase_from_outer" $inner_tile phase_from_outer
    hop "lane $inner phase_to_outer -> lane $outer phase_from_inner" $outer_tile phase_from_inner
    if {$mode eq "shift"} {
      hop "lane $outer scan_out -> lane $inner scan_in"              $inner_tile scan_in
    }
  }

  # Innermost tiles and the controller
  foreach lane [list [expr {$half - 1}] $half] {
    set tile [lindex $tiles $lane]
    hop "lane $lane sum_out -> controller"          $tile sum_out
    hop "controller -> lane $lane coef_in"          $tile coef_in
    hop "lane $lane phase_to_inner -> controller"   $tile phase_to_inner
    hop "controller -> lane $lane phase_from_inner" $tile phase_from_inner
  }
  close $hops

  # Verdict per hop
  set hop_file [open $reports/hops.txt]
  gets $hop_file
  while {[gets $hop_file line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    lassign [lrange $fields end-3 end] setup hold launch capture
    set name [join [lrange $fields 0 end-4]]
    if {$setup in {tied open}} {
      verdict "hop" 1 "$name: $setup, no path"
    } elseif {$setup eq "none" || $hold eq "none"} {
      verdict "hop" 0 "$name: no timing path (setup $setup, hold $hold)"
    } else {
      # The tile closes its side inputs for hold against a neighbour clock up to 40 ps early,
      # and the offset here also holds the SDC's hold uncertainty.
      set offset [format %.1f [expr {$capture - $launch}]]
      verdict "hop" [expr {$setup >= 0 && $hold >= 0}] \
        "$name: setup $setup ps, hold $hold ps, capture $offset ps after launch with uncertainty (budget 40 plus uncertainty)"
    }
  }
  close $hop_file
}

# ----------------------------------------------------------------------------
# Test ports over a shift period
# ----------------------------------------------------------------------------

# Functional mode holds scan_en and test_mode low, so their own paths are
# timed in a pass of their own after the items above. The tester changes
# them at least one shift period before the next active edge, so they get
# 10 ns for setup and keep hold at the launching edge. The hold false path
# from clk_core to clk_reg would also drop hold at the clk_reg registers
# that the ports reach, so it is lifted for this pass. Every setting is put
# back afterwards for the boundary figures.
if {$level eq "top" && $mode eq "func"} {
  set test_ports [get_ports {scan_en test_mode}]
  unset_case_analysis $test_ports
  set_max_delay 10000 -from $test_ports
  unset_path_exceptions -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

  # Worst slack at each endpoint, and the endpoints of each port
  set reached [dict create max {} min {}]
  set port_ends {}
  foreach port {scan_en test_mode} {
    set count 0
    foreach side {max min} {
      set ends [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1000000 \
        -endpoint_path_count 1]
      if {$side eq "max"} { set count [llength $ends] }
      foreach end $ends {
        set name [get_full_name [$end pin]]
        set slack [$end slack]
        if {![dict exists $reached $side $name] || $slack < [dict get $reached $side $name]} {
          dict set reached $side $name $slack
        }
      }
    }
    lappend port_ends "$port $count"
  }

  set setup_ends [dict size [dict get $reached max]]
  set hold_ends  [dict size [dict get $reached min]]
  set setup_wns  [expr {$setup_ends ? [tcl::mathfunc::min {*}[dict values [dict get $reached max]]] : 0}]
  set hold_wns   [expr {$hold_ends ? [tcl::mathfunc::min {*}[dict values [dict get $reached min]]] : 0}]
  set ok [expr {$setup_ends > 0 && $hold_ends == $setup_ends && $setup_wns >= 0 && $hold_wns >= 0}]
  foreach item $port_ends {
    if {[lindex $item 1] == 0} { set ok 0 }
  }
  set detail "setup WNS [ps $setup_wns] ps within 10 ns, hold WNS [ps $hold_wns] ps"
  append detail ", $setup_ends setup and $hold_ends hold endpoints ([join $port_ends {, }])"
  verdict "test ports $corner $mode" $ok $detail

  foreach {check side} {setup max hold min} {
    report_checks -from $test_ports -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $reports/test_ports_${check}.txt
  }

  set_case_analysis 0 $test_ports
  unset_path_exceptions -setup -from $test_ports
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
}

# ----------------------------------------------------------------------------
# Boundary figures for the Liberty comparison
# ----------------------------------------------------------------------------

# The tile's model takes its margins without uncertainty or pessimism
# removal, so both are cleared before the figures are read. Each figure is
# taken at the leaf pins next to the tile's port, since a hierarchical pin
# has no timing vertex.
set_clock_uncertainty 0 [all_clocks]
sta::set_crpr_enabled 0
sta::worst_slack_cmd max
sta::worst_slack_cmd min

proc tile_pins {tile} {
  if {$tile eq [sta::top_instance]} {
    set pins {}
    foreach port [get_ports *] { lappend pins [sta::get_port_pin $port] }
    return $pins
  }
  return [get_pins [get_full_name $tile]/*]
}

# Edges at the pin's leaves, which the model's check and clock-to-output
# tables are looked up with: the latest of the max analysis and the
# earliest of the min analysis
proc boundary_slews {label port leaves} {
  if {![llength $leaves]} return
  foreach side {max min} {
    set values {}
    foreach edge {rise fall} {
      set found {}
      foreach leaf $leaves {
        lappend found [[lindex [$leaf vertices] 0] slew $edge $side]
      }
      set value [expr {$side eq "max" ? [tcl::mathfunc::max {*}$found] : [tcl::mathfunc::min {*}$found]}]
      lappend values [format %.2f [expr {$value * 1e12}]]
    }
    puts $::boundary "$label $port slew_$side [join $values] -"
  }
}

set period [sta::time_ui_sta [get_property [get_clocks clk_core] period]]
set boundary [open $reports/boundary.txt w]
puts $boundary "# corner $corner mode $mode level $level period_ps [ps $period]"
puts $boundary "# tile pin figure rise_ps fall_ps load_ff"

foreach tile $tiles {
  set label [expr {$level eq "lane" ? "svr_lane" : [get_full_name $tile]}]
  set pins  [tile_pins $tile]

  # Clock reference at the tile's clock port
  set clock_pin {}
  foreach pin $pins {
    if {[$pin port_name] eq "clk_core"} { set clock_pin $pin }
  }
  if {$clock_pin eq ""} { error "$label has no clk_core pin" }
  set early {}
  set late {}
  foreach leaf [port_leaves $tile $clock_pin input] {
    foreach item [arrivals $leaf min clock] { lappend early [lindex $item 1] }
    foreach item [arrivals $leaf max clock] { lappend late [lindex $item 1] }
  }
  if {![llength $early] || ![llength $late]} { error "$label: no clock arrival inside clk_core" }
  set clock_early [tcl::mathfunc::min {*}$early]
  set clock_late  [tcl::mathfunc::min {*}$late]
  puts $boundary [format "%s clk_core insertion_ref %.2f %.2f -" $label \
    [expr {$clock_early * 1e12}] [expr {$clock_late * 1e12}]]
  boundary_slews $label clk_core [port_leaves $tile $clock_pin input]

  foreach pin $pins {
    set port [$pin port_name]
    if {$port eq "clk_core"} continue
    set direction [sta::pin_direction $pin]
    if {$direction eq "input" && [bus_state $tile [list $pin]] eq "tied"} {
      puts $boundary "$label $port constant - - -"
      continue
    }

    if {$direction eq "input"} {
      boundary_slews $label $port [port_leaves $tile $pin input]

      # setup = data late - clock early + setup time, hold = clock late - data early + hold time
      foreach {figure side} {setup max hold min} {
        set worst [dict create rise {} fall {}]
        foreach leaf [port_leaves $tile $pin input] {
          foreach edge {rise fall} {
            set times {}
            foreach item [arrivals $leaf $side] {
              if {[lindex $item 0] eq $edge} { lappend times [lindex $item 1] }
            }
            set slack [get_property $leaf slack_${side}_$edge]
            if {![llength $times] || ![string is double -strict $slack] || abs($slack) > 1e6} continue
            set slack [sta::time_ui_sta $slack]
            if {$side eq "max"} {
              set required [expr {[tcl::mathfunc::max {*}$times] + $slack}]
              set margin [expr {$period + $clock_early - $required}]
            } else {
              set required [expr {[tcl::mathfunc::min {*}$times] - $slack}]
              set margin [expr {$required - $clock_late}]
            }
            set previous [dict get $worst $edge]
            if {$previous eq "" || $margin > $previous} { dict set worst $edge $margin }
          }
        }
        if {[dict get $worst rise] eq "" && [dict get $worst fall] eq ""} {
          puts $boundary "$label $port ${figure}_unreached - - -"
          continue
        }
        set values {}
        foreach edge {rise fall} {
          set value [dict get $worst $edge]
          lappend values [expr {$value eq "" ? "-" : [format %.2f [expr {$value * 1e12}]]}]
        }
        puts $boundary "$label $port $figure [join $values] -"
      }
    } elseif {$direction eq "output"} {
      set drivers [port_leaves $tile $pin output]
      if {[llength $drivers] != 1} {
        puts $boundary "$label $port drivers_[llength $drivers] - - -"
        continue
      }
      set driver [lindex $drivers 0]
      set load [[$driver net] capacitance [sta::cmd_scene] max]
      foreach {figure side reference} [list clock_to_out max $clock_late clock_to_out_early min $clock_early] {
        set worst [dict create rise {} fall {}]
        foreach item [arrivals $driver $side] {
          lassign $item edge arrival
          set delay [expr {$arrival - $reference}]
          set previous [dict get $worst $edge]
          if {$previous eq "" || ($side eq "max" ? $delay > $previous : $delay < $previous)} {
            dict set worst $edge $delay
          }
        }
        set values {}
        foreach edge {rise fall} {
          set value [dict get $worst $edge]
          lappend values [expr {$value eq "" ? "-" : [format %.2f [expr {$value * 1e12}]]}]
        }
        puts $boundary "$label $port $figure [join $values] [format %.3f [expr {$load * 1e15}]]"
      }
    }
  }
}
puts $boundary "# end tiles [llength $tiles]"
close $boundary

puts "[expr {$failures ? "FAIL" : "PASS"}]  flat timing $corner $mode: $failures failed"
exit [expr {$failures ? 1 : 0}]
