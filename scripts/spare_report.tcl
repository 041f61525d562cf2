set level $::env(SPARE_LEVEL)
set report_file $::env(SPARE_REPORT)
set root [file dirname [file dirname [file normalize [info script]]]]
set failed 0

proc need_file {path} {
  if {![file exists $path]} {
    error "$path is missing"
  }
  return $path
}

proc verdict {ok name detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  incr ::failed [expr {!$ok}]
}

# A check that stops on an error fails with the error as its reason.
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    verdict 0 $name "cannot run: $message"
  }
}

proc first {items {count 4}} {
  set text [join [lrange $items 0 [expr {$count - 1}]] ", "]
  if {[llength $items] > $count} {
    append text " and [expr {[llength $items] - $count}] more"
  }
  return $text
}

# level settings
if {[string match lpm_slice* $level]} {
  source [need_file $root/flow/lpm_slice/settings.tcl]
  set settings_design $design
  set sdc_file $root/sdc/lpm_slice/func.sdc
} else {
  source [need_file $root/flow/kelpfish_lpm/settings.tcl]
  set settings_design $top_name
  set sdc_file $root/sdc/kelpfish_lpm/func.sdc
}
if {$settings_design ne $level} {
  error "the settings are those of $settings_design, not of $level"
}
set db_file [expr {[info exists ::env(SPARE_DB)] ? $::env(SPARE_DB) : "$build/final.odb"}]
set spef_file [expr {[info exists ::env(SPARE_SPEF)] ? $::env(SPARE_SPEF) : "$build/final.spef"}]
set chains_file [expr {[info exists ::env(SPARE_CHAINS)] ? $::env(SPARE_CHAINS) : "$build/chains.txt"}]

# slow corner
foreach file $liberty(slow) {
  read_liberty [need_file $file]
}
read_db [need_file $db_file]
set ::clock_tree_built 1
read_sdc [need_file $sdc_file]
set_propagated_clock [all_clocks]
read_spef [need_file $spef_file]
puts "spares: $level from $db_file"

# Spare outputs are open, so only their drivers may lack parasitics.
with_output_to_variable listing {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $listing \n] {
  set pin [string trim $line]
  if {[string match */* $pin] && ![string match "${spare_prefix}_*" $pin]} {
    lappend bare $pin
  }
}
if {[llength $bare]} {
  error "[llength $bare] drivers have no parasitics: [first $bare]"
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc kinds_of {mix} {
  set kinds [dict create]
  foreach {master count} $mix {
    dict set kinds [regsub {^sg13g2_} $master ""] $count
  }
  return $kinds
}

proc is_flop_kind {kind} {
  return [string match *df* $kind]
}

# plan
if {![info exists spare_domain_clusters]} {
  set spare_domain_clusters {}
}
set domain_mix [dict create]
set domain_anchor [dict create]
set domain_clock_cell [dict create]
foreach domain $spare_domain_clusters {
  lassign $domain name anchor clock_cell mix
  dict set domain_mix $name [kinds_of $mix]
  dict set domain_anchor $name $anchor
  dict set domain_clock_cell $name $clock_cell
}
set plan_kinds [lsort -unique [concat [dict keys [kinds_of $spare_mix]] [dict keys [kinds_of $spare_mouth_mix]] \
  {*}[lmap name [dict keys $domain_mix] {dict keys [dict get $domain_mix $name]}]]]

proc planned_mix {cluster} {
  if {[regexp {^t\d+_\d+$} $cluster]} {
    return [kinds_of $::spare_mix]
  }
  if {[regexp {^c\d+_mouth$} $cluster]} {
    return [kinds_of $::spare_mouth_mix]
  }
  if {[regexp {^c\d+_(middle|end)$} $cluster]} {
    return [kinds_of $::spare_mix]
  }
  if {[dict exists $::domain_mix $cluster]} {
    return [dict get $::domain_mix $cluster]
  }
  error "cluster $cluster is not in the plan"
}

# cells of the level
# The cells that count for utilization are the standard cells without fill and
# decap, spares and tie cells included.
set name_pattern "^${spare_prefix}_(.+)_([join [concat $plan_kinds tielo tiehi] |])_(\\d+)\$"
set cell_count 0
set cell_area 0.0
set spares {}
set ties {}
set decaps {}
set srams {}
set unparsed {}
set gate_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    if {[info exists sram_master] && $master_name eq $sram_master} {
      lappend srams $inst
    }
    continue
  }
  if {[string match sg13g2_decap_* $master_name]} {
    lappend decaps $inst
    continue
  }
  if {[$master isFiller]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  if {![string match "${spare_prefix}_*" $name]} continue
  if {[regexp "^${spare_prefix}_g(\\d\\d)_(gate|tielo)\$" $name -> number role]} {
    dict set gate_cells $number $role $inst
    continue
  }
  if {![regexp $name_pattern $name -> cluster name_kind index]} {
    lappend unparsed $name
    continue
  }
  set kind [regsub {^sg13g2_} $master_name ""]
  set record [list $inst $cluster $kind $area {*}[centre $inst]]
  if {$kind in {tielo tiehi}} {
    lappend ties $record
  } else {
    lappend spares $record
  }
}

# spares used by a change
# A change lists the spares that it used. They keep their places and count in
# the mix, and every other spare must still be free.
set used_file [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : "$build/spares.used"}]
set used_names {}
if {[file exists $used_file]} {
  set handle [open $used_file]
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} continue
    lappend used_names [lindex $line 0]
  }
  close $handle
}
set used_spares {}
set free_spares {}
foreach record $spares {
  if {[plain_name [lindex $record 0]] in $used_names} {
    lappend used_spares $record
  } else {
    lappend free_spares $record
  }
}
set all_spares $spares
set spares $free_spares

# spares by kind and cluster
set out [open $report_file w]
check "spare mix" {
  if {![llength $all_spares]} {
    error "no cell named ${spare_prefix}_* in $db_file"
  }
  set by_kind [dict create]
  set by_cluster [dict create]
  set spare_area 0.0
  foreach record $all_spares {
    lassign $record inst cluster kind area
    dict incr by_kind $kind
    dict update by_cluster $cluster kinds {
      dict incr kinds $kind
    }
    set spare_area [expr {$spare_area + $area}]
  }
  set tie_kinds [dict create]
  set tie_area 0.0
  foreach record $ties {
    lassign $record inst cluster kind area
    dict incr tie_kinds $kind
    set tie_area [expr {$tie_area + $area}]
  }
  puts [format "spares: %d in %d clusters, %.2f%% of %d cells and %.2f%% of %.0f um2 of cell area (fill and decap left out)" \
    [llength $spares] [dict size $by_cluster] [expr {100.0 * [llength $spares] / $cell_count}] $cell_count \
    [expr {100.0 * $spare_area / $cell_area}] $cell_area]
  puts "spares by kind: [join [lmap kind $plan_kinds {expr {[dict exists $by_kind $kind] ? "$kind [dict get $by_kind $kind]" : "$kind 0"}}] {, }]"
  puts [format "tie cells: %d (%d tiehi, %d tielo), %.2f%% of cells and %.2f%% of cell area" [llength $ties] \
    [expr {[dict exists $tie_kinds tiehi] ? [dict get $tie_kinds tiehi] : 0}] \
    [expr {[dict exists $tie_kinds tielo] ? [dict get $tie_kinds tielo] : 0}] \
    [expr {100.0 * [llength $ties] / $cell_count}] [expr {100.0 * $tie_area / $cell_area}]]

  puts $out "# spares by cluster: cluster, then kind and count as found, with the plan's count where it differs"
  set faults {}
  foreach cluster [lsort -dictionary [dict keys $by_cluster]] {
    set found [dict get $by_cluster $cluster]
    set line $cluster
    if {[catch {planned_mix $cluster} plan]} {
      lappend faults $plan
      set plan [dict create]
    }
    foreach kind [lsort -unique [concat [dict keys $plan] [dict keys $found]]] {
      set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
      set want [expr {[dict exists $plan $kind] ? [dict get $plan $kind] : 0}]
      append line " $kind $have"
      if {$have != $want} {
        append line "/$want"
        lappend faults "$cluster has $have $kind against $want"
      }
    }
    puts $out $line
  }
  foreach name $unparsed {
    lappend faults "$name names no cluster and kind of the plan"
  }

  # Every facing SRAM pair has a pin channel with its three clusters.
  set tiles [llength [lsearch -all -regexp [dict keys $by_cluster] {^t\d+_\d+$}]]
  set channels [expr {[llength $srams] / 2}]
  for {set channel 0} {$channel < $channels} {incr channel} {
    foreach place {mouth middle end} {
      if {![dict exists $by_cluster c${channel}_$place]} {
        lappend faults "no cluster c${channel}_$place"
      }
    }
  }
  foreach name [dict keys $domain_mix] {
    if {![dict exists $by_cluster $name]} {
      lappend faults "no cluster $name"
    }
  }
  if {!$tiles} {
    lappend faults "no tile cluster"
  }
  verdict [expr {![llength $faults]}] "spare mix" [expr {[llength $faults] ? [first $faults 6] : \
    "$tiles tile clusters, [expr {3 * $channels}] channel clusters and [dict size $domain_mix] on other clocks, each with the plan's mix"}]
}

# Each cluster must stand where the plan puts it: a tile cluster in its tile, a
# channel cluster at its place along its pin channel, a cluster on another clock
# at the centre of its anchor registers. The centre of its cells is measured.
check "spare places" {
  set core [$block getCoreArea]
  set core_x [expr {[$core xMin] / $dbu}]
  set core_y [expr {[$core yMin] / $dbu}]
  set core_width [expr {([$core xMax] - [$core xMin]) / $dbu}]
  set core_height [expr {([$core yMax] - [$core yMin]) / $dbu}]
  set columns [expr {max(1, round($core_width / $spare_pitch))}]
  set rows [expr {max(1, round($core_height / $spare_pitch))}]
  set tile_width [expr {$core_width / $columns}]
  set tile_height [expr {$core_height / $rows}]

  # pin channels between the banks of each pair, from the bottom
  set channel_boxes {}
  set die_x [expr {[[$block getDieArea] xMin] / $dbu}]
  set column [lsort -real -index 1 [lmap inst $srams {
    set box [$inst getBBox]
    list [expr {[$box xMax] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]
  }]]
  foreach {lower upper} $column {
    lappend channel_boxes [list $die_x [expr {[lindex $lower 2] + $sram_halo}] [expr {[lindex $lower 0] + $sram_halo}] \
      [expr {[lindex $upper 1] - $sram_halo}]]
  }

  # The mouth of a channel is the end nearer the mean of the registers outside
  # the channels. The mouth and end clusters stand 20 um in from their ends, the
  # middle one halfway, all on the channel's centre line.
  set channel_points [dict create]
  if {[llength $channel_boxes]} {
    set register_sum 0.0
    set register_count 0
    foreach inst [$block getInsts] {
      if {![string match sg13g2_*df* [[$inst getMaster] getName]] || [string match "${spare_prefix}_*" [$inst getName]]} continue
      lassign [centre $inst] x y
      set inside 0
      foreach box $channel_boxes {
        lassign $box x0 y0 x1 y1
        set inside [expr {$inside || ($x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1)}]
      }
      if {$inside} continue
      set register_sum [expr {$register_sum + $x}]
      incr register_count
    }
    set register_x [expr {$register_sum / $register_count}]
    set channel 0
    foreach box $channel_boxes {
      lassign $box x0 y0 x1 y1
      set west [expr {$x0 + 20.0}]
      set east [expr {$x1 - 20.0}]
      set y [expr {($y0 + $y1) / 2}]
      if {abs($west - $register_x) < abs($east - $register_x)} {
        lassign [list $west $east] mouth end
      } else {
        lassign [list $east $west] mouth end
      }
      dict set channel_points c${channel}_mouth [list $mouth $y]
      dict set channel_points c${channel}_middle [list [expr {($west + $east) / 2}] $y]
      dict set channel_points c${channel}_end [list $end $y]
      incr channel
    }
  }

  set sums [dict create]
  foreach record [concat $all_spares $ties] {
    lassign $record inst cluster kind area x y
    dict lappend sums $cluster [list $x $y]
  }
  set faults {}
  puts $out "# cluster places: cluster, centre x and y in um, distance in um from its planned box or point"
  foreach cluster [lsort -dictionary [dict keys $sums]] {
    set points [dict get $sums $cluster]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    if {[regexp {^t(\d+)_(\d+)$} $cluster -> column row]} {
      scan $column %d column
      scan $row %d row
      set box [list [expr {$core_x + $column * $tile_width}] [expr {$core_y + $row * $tile_height}] \
        [expr {$core_x + ($column + 1) * $tile_width}] [expr {$core_y + ($row + 1) * $tile_height}]]
      set where "its tile"
    } elseif {[regexp {^c(\d+)_(\w+)$} $cluster -> channel place]} {
      if {![dict exists $channel_points $cluster]} {
        lappend faults "$cluster has no pin channel $channel"
        continue
      }
      lassign [dict get $channel_points $cluster] point_x point_y
      set box [list $point_x $point_y $point_x $point_y]
      set where [format "its place at the %s of pin channel %d (%.1f, %.1f)" $place $channel $point_x $point_y]
    } elseif {[dict exists $domain_anchor $cluster]} {
      set anchor_x 0.0
      set anchor_y 0.0
      set anchors 0
      foreach inst [$block getInsts] {
        if {![string match [dict get $domain_anchor $cluster] [plain_name $inst]]} continue
        if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
        lassign [centre $inst] anchor_x_one anchor_y_one
        set anchor_x [expr {$anchor_x + $anchor_x_one}]
        set anchor_y [expr {$anchor_y + $anchor_y_one}]
        incr anchors
      }
      if {!$anchors} {
        lappend faults "$cluster finds no anchor register"
        continue
      }
      set anchor_x [expr {$anchor_x / $anchors}]
      set anchor_y [expr {$anchor_y / $anchors}]
      set box [list $anchor_x $anchor_y $anchor_x $anchor_y]
      set where "the centre of its $anchors anchor registers"
    } else {
      continue
    }
    lassign $box x0 y0 x1 y1
    set off [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
    puts $out [format "%s %.1f %.1f %.1f" $cluster $x $y $off]
    if {$off > $spare_place_tolerance} {
      lappend faults [format "%s at (%.1f, %.1f) is %.1f um from %s" $cluster $x $y $off $where]
    }
  }
  verdict [expr {![llength $faults]}] "spare places" [expr {[llength $faults] ? \
    "[llength $faults] clusters away from their place (tolerance $spare_place_tolerance um): [join $faults {, }]" : \
    "[dict size $sums] clusters within $spare_place_tolerance um of their tile, channel place or anchor"}]
}

# clocks
proc clock_names {pin} {
  return [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
}

proc sta_pin {inst pin} {
  return [get_pins -quiet "[plain_name $inst]/$pin"]
}

# The clock that each cluster's flops must carry: that of the level's clock
# port, or that at the output of a domain's clock cell.
lassign $spare_clock clock_kind clock_source
if {$clock_kind ne "port"} {
  error "spare_clock $spare_clock names no clock port"
}
set level_clocks [lsort [lmap clock [all_clocks] {
  expr {$clock_source in [lmap source [get_property $clock sources] {get_full_name $source}] ? [get_name $clock] : [continue]}
}]]
set cluster_clocks [dict create]
dict for {name pattern} $domain_clock_cell {
  set clocks {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [plain_name $inst]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set clocks [clock_names [sta_pin $inst [[$iterm getMTerm] getName]]]
      }
    }
  }
  dict set cluster_clocks $name $clocks
}
proc cluster_clock {cluster} {
  if {[dict exists $::cluster_clocks $cluster]} {
    return [dict get $::cluster_clocks $cluster]
  }
  return $::level_clocks
}

# tracing up the netlist
proc is_spare_gate {inst} {
  return [regexp "^${::spare_prefix}_g\\d\\d_gate\$" [$inst getName]]
}

set repeaters [dict create]
proc repeater_kind {master} {
  if {![dict exists $::repeaters $master]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    set kind ""
    if {$cell ne "" && [get_property $cell is_buffer]} {
      set kind buffer
    } elseif {$cell ne "" && [get_property $cell is_inverter]} {
      set kind inverter
    }
    dict set ::repeaters $master $kind
  }
  return [dict get $::repeaters $master]
}

proc domain_of_cell {inst} {
  dict for {name pattern} $::domain_clock_cell {
    if {[string match $pattern [plain_name $inst]]} {
      return $name
    }
  }
  return ""
}

# Follows a pin's net up through buffers, inverters and clock gates (GCLK to
# CLK) and stops at a port, at a domain's clock cell or at any other cell.
# Returns the kind of source (port, cell or fault), the port name, instance or
# fault text, the number of inverters passed, the spare gates passed and the
# other clock gates passed.
proc trace_up {iterm} {
  set inversions 0
  set gates {}
  set others {}
  set net [$iterm getNet]
  for {set step 0} {$step < 200} {incr step} {
    if {$net eq "NULL"} {
      return [list fault "an open pin" $inversions $gates $others]
    }
    set ports [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : [continue]}}]
    set drivers [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
    set count [expr {[llength $ports] + [llength $drivers]}]
    if {$count != 1} {
      return [list fault "[$net getName] with $count drivers" $inversions $gates $others]
    }
    if {[llength $ports]} {
      return [list port [lindex $ports 0] $inversions $gates $others]
    }
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[domain_of_cell $inst] ne ""} {
      return [list cell $inst $inversions $gates $others]
    } elseif {[string match sg13g2_*lgcp_* $master] && [[$driver getMTerm] getName] eq "GCLK"} {
      if {[is_spare_gate $inst]} {
        lappend gates [plain_name $inst]
      } else {
        lappend others [plain_name $inst]
      }
      set input [$inst findITerm CLK]
    } elseif {[repeater_kind $master] ne ""} {
      incr inversions [expr {[repeater_kind $master] eq "inverter"}]
      set input [lindex [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
    } else {
      return [list cell $inst $inversions $gates $others]
    }
    set net [$input getNet]
  }
  return [list fault "no source within $step cells" $inversions $gates $others]
}

proc source_text {kind source} {
  switch $kind {
    port {return "port $source"}
    cell {return "[plain_name $source] ([[$source getMaster] getName])"}
  }
  return $source
}

proc spare_gate_above {inst} {
  lassign [trace_up [$inst findITerm CLK]] kind source inversions gates
  return [lindex $gates 0]
}

# reach
# An ECO gate adds delay with its distance from the register that it serves, so
# a register with less slack needs its spares nearer. A register without a timed
# path has no limit.
check "reach" {
  set points [dict create]
  foreach record $spares {
    lassign $record inst cluster kind area x y
    if {[is_flop_kind $kind]} {
      set key "$kind [clock_names [sta_pin $inst CLK]]"
    } else {
      set key $kind
    }
    dict lappend points $key $x $y $cluster
  }
  foreach kind $plan_kinds {
    dict set worst $kind [list inf {} {}]
    dict set largest $kind [list -1 {}]
    dict set short $kind {}
  }
  set registers 0
  set timed 0
  puts $out "# reach: register, clock, slack in ns, reach in um, then kind, distance in um and cluster for every kind"
  foreach cell [all_registers -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock] || [string match "${spare_prefix}_*" [$inst getName]]} continue
    set name [get_full_name $cell]
    set slacks {}
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "output" || [get_property $pin lib_pin_name] eq "D"} {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && abs($slack) < 1e20} {
          lappend slacks $slack
        }
      }
    }
    set clocks {}
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock"] {
      set clocks [lsort -unique [concat $clocks [clock_names $pin]]]
    }
    incr registers
    if {[llength $slacks]} {
      set slack [tcl::mathfunc::min {*}$slacks]
      set reach [expr {($slack - $spare_reach_base) / $spare_reach_slope}]
      incr timed
    } else {
      set slack inf
      set reach inf
    }
    lassign [centre $inst] register_x register_y
    set line [format "%s %s %s %s" $name [join $clocks +] $slack [expr {$reach eq "inf" ? "inf" : [format %.1f $reach]}]]
    foreach kind $plan_kinds {
      set key [expr {[is_flop_kind $kind] ? "$kind $clocks" : $kind}]
      set best inf
      set best_cluster none
      if {[dict exists $points $key]} {
        foreach {x y cluster} [dict get $points $key] {
          set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
          if {$distance < $best} {
            set best $distance
            set best_cluster $cluster
          }
        }
      }
      append line " $kind [expr {$best eq "inf" ? "inf" : [format %.1f $best]}] $best_cluster"
      if {$best ne "inf" && $best > [lindex [dict get $largest $kind] 0]} {
        dict set largest $kind [list $best $name]
      }
      if {$reach eq "inf"} continue
      set margin [expr {$best eq "inf" ? "-inf" : $reach - $best}]
      if {$margin eq "-inf" || $margin < [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $margin $name [list $slack $reach $best $best_cluster]]
      }
      if {$margin eq "-inf" || $margin < 0} {
        dict lappend short $kind $name
      }
    }
    puts $out $line
  }
  if {!$registers} {
    error "no register found"
  }
  foreach kind $plan_kinds {
    lassign [dict get $worst $kind] margin name detail
    lassign [dict get $largest $kind] far far_name
    set out_of_reach [llength [dict get $short $kind]]
    set count "$registers registers, $timed of them timed, $out_of_reach out of reach"
    set farthest [expr {$far < 0 ? "no spare $kind on any register's clock" : [format "largest distance %.1f um at %s" $far $far_name]}]
    if {$name eq ""} {
      verdict 1 "reach $kind" "no timed register; $count; $farthest"
      continue
    }
    lassign $detail slack reach distance cluster
    if {$distance eq "inf"} {
      set at "no spare $kind on its clock"
    } else {
      set at [format "%.1f um to %s" $distance $cluster]
    }
    set worst_text [expr {$margin eq "-inf" ? "none reachable" : [format "%.1f um" $margin]}]
    verdict [expr {!$out_of_reach}] "reach $kind" [format "worst margin %s at %s (slack %.3f ns, reach %.1f um, %s); %s; %s" \
      $worst_text $name $slack $reach $at $count $farthest]
    if {$out_of_reach} {
      puts $out "# out of reach of $kind: [join [dict get $short $kind] { }]"
    }
  }
}

# connections
# Every spare input is held by a tie cell, a flop's RESET_B high and every other
# input low, except the flop clocks, which carry the clock of their cluster.
check "spare connections" {
  set faults {}
  set tied 0
  set clock_faults {}
  set clock_pins 0
  set gated 0
  set open_outputs 0
  set driving {}
  foreach record $spares {
    lassign $record inst cluster kind
    set sequential [is_flop_kind $kind]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set pin_name "[plain_name $inst]/$pin"
      if {[$iterm isOutputSignal]} {
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
          incr open_outputs
        } else {
          lappend driving "$pin_name drives [$net getName]"
        }
        continue
      }
      if {![$iterm isInputSignal]} continue
      # A gated flop keeps its clock only while the constraints take its
      # gate's GATE as unknown.
      if {$sequential && $pin eq "CLK"} {
        incr clock_pins
        set clocks [clock_names [sta_pin $inst CLK]]
        set gate [spare_gate_above $inst]
        set through [expr {$gate eq "" ? "" : " through $gate"}]
        incr gated [expr {$gate ne ""}]
        if {$clocks ne [cluster_clock $cluster]} {
          lappend clock_faults "$pin_name on [expr {[llength $clocks] ? [join $clocks +] : "no clock"}]$through, not [join [cluster_clock $cluster] +]"
        }
        continue
      }
      set level_wanted [expr {$sequential && $pin eq "RESET_B" ? "tiehi" : "tielo"}]
      if {$net eq "NULL"} {
        lappend faults "$pin_name is open"
        continue
      }
      set drivers [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? [[[$term getInst] getMaster] getName] : [continue]}}]
      if {[llength [$net getBTerms]] || [llength $drivers] != 1 || ![string match sg13g2_tie* [lindex $drivers 0]]} {
        lappend faults "$pin_name is on [$net getName], which no tie cell drives alone"
      } elseif {[lindex $drivers 0] ne "sg13g2_$level_wanted"} {
        lappend faults "$pin_name is on [lindex $drivers 0], not $level_wanted"
      } else {
        incr tied
      }
    }
  }
  verdict [expr {![llength $faults]}] "spare inputs" [expr {[llength $faults] ? [first $faults 6] : \
    "$tied inputs of [llength $spares] spares on tie cells, RESET_B on tiehi and every other input on tielo"}]
  verdict [expr {$clock_pins && ![llength $clock_faults]}] "spare clocks" [expr {[llength $clock_faults] ? [first $clock_faults 6] : \
    "$clock_pins flop clock pins, each on the clock of its cluster ([join $level_clocks +][join [lmap {name clocks} $cluster_clocks {string cat ", " [join $clocks +] " in " $name}] {}]),\
 $gated of them through a spare gate"}]
  verdict [expr {![llength $driving]}] "spare outputs" [expr {[llength $driving] ? [first $driving 6] : "$open_outputs outputs open"}]
}

check "spares used" {
  set faults {}
  set found [lmap record $used_spares {plain_name [lindex $record 0]}]
  set gate_names [lmap {number cells} $gate_cells {expr {[dict exists $cells gate] ? [plain_name [dict get $cells gate]] : [continue]}}]
  foreach name $used_names {
    if {$name ni $found && $name ni $gate_names} {
      lappend faults "$name is listed in [file tail $used_file] but is no spare of $level"
    }
  }
  puts $out "# spares used by the change in [file tail $used_file]: spare, kind, cluster, output net and its loads"
  # A flop used for its Q may leave Q_N open, so one driving output is enough.
  foreach record $used_spares {
    lassign $record inst cluster kind
    set output ""
    set open_outputs {}
    foreach iterm [$inst getITerms] {
      set pin_name "[plain_name $inst]/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend output "[$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]"
        } else {
          lappend open_outputs $pin_name
        }
      } elseif {[$iterm isInputSignal]} {
        if {$net eq "NULL"} {
          lappend faults "$pin_name is open"
        } elseif {[string match "*_tie*_net" [$net getName]]} {
          lappend faults "$pin_name is still on [$net getName]"
        }
      }
    }
    if {![llength $output]} {
      lappend faults "[join $open_outputs { and }] [expr {[llength $open_outputs] > 1 ? "drive" : "drives"}] nothing"
    }
    puts $out "[plain_name $inst] $kind $cluster [join $output {, }]"
  }
  verdict [expr {![llength $faults]}] "spares used" [expr {[llength $faults] ? [first $faults 6] : \
    [expr {[llength $used_spares] ? "[llength $used_spares] spares used by the change, each driving a net with every input on a signal;\
 [llength $spares] free" : "no change uses a spare, [llength $spares] free"}]}]
}

# spare clock gates
# Neighbouring clusters share a clock gate, held off by its own tie cell until
# a change uses one of its flops.
if {![info exists scan_enable_port]} {
  set scan_enable_port scan_en
}

proc drivers_text {net} {
  set drivers [concat [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? "port [$bterm getName]" : [continue]}}] \
    [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? "[[[$term getInst] getMaster] getName] [plain_name [$term getInst]]" : [continue]}}]]
  return [expr {[llength $drivers] ? [join $drivers ", "] : "no driver"}]
}

check "spare gates" {
  set gates [dict create]
  set faults {}
  dict for {number cells} $gate_cells {
    if {![dict exists $cells gate]} {
      lappend faults "[plain_name [dict get $cells tielo]] has no gate ${spare_prefix}_g${number}_gate"
      continue
    }
    set inst [dict get $cells gate]
    set master [[$inst getMaster] getName]
    if {$master ne "sg13g2_slgcp_1"} {
      lappend faults "[plain_name $inst] is a $master, not a sg13g2_slgcp_1"
      continue
    }
    dict set gates [plain_name $inst] $inst
  }
  set gate_names [lsort -dictionary [dict keys $gates]]
  set used_gates [lmap name $gate_names {expr {$name in $used_names ? $name : [continue]}}]
  set gate_limit [expr {[info exists spare_gate_limit] ? $spare_gate_limit : "unset"}]
  if {![dict size $gates]} {
    lappend faults "no spare clock gate (${spare_prefix}_gNN_gate, sg13g2_slgcp_1) in $db_file"
  }
  if {$gate_limit eq "unset"} {
    lappend faults "the settings of $level give no spare_gate_limit"
  } elseif {[dict size $gates] > $gate_limit} {
    lappend faults "[dict size $gates] spare clock gates against at most $gate_limit at $level"
  }
  verdict [expr {![llength $faults]}] "spare gates" [expr {[llength $faults] ? [first $faults 6] : \
    "[dict size $gates] spare clock gates (at most $gate_limit), [llength $used_gates] of them used by the change"}]

  # flops behind each gate
  set behind [dict create]
  set flop_faults {}
  set flops 0
  foreach record $all_spares {
    lassign $record inst cluster kind
    if {![is_flop_kind $kind]} continue
    incr flops
    lassign [trace_up [$inst findITerm CLK]] source_kind source inversions passed
    set pin_name "[plain_name $inst]/CLK"
    if {[llength $passed] > 1} {
      lappend flop_faults "$pin_name is behind [llength $passed] spare gates ([join $passed {, }])"
    } elseif {![llength $passed]} {
      lappend flop_faults "$pin_name reaches [source_text $source_kind $source] without a spare gate"
    } else {
      dict lappend behind [lindex $passed 0] [list [plain_name $inst] $cluster]
      if {$inversions % 2} {
        lappend flop_faults "$pin_name is behind [lindex $passed 0] through an odd number of inverters"
      }
    }
  }

  # sinks below each gate, through the buffers that the tree builder adds
  foreach name $gate_names {
    if {$name ni [dict keys $behind]} {
      lappend flop_faults "$name clocks no spare flop"
    }
    set nets [list [[[dict get $gates $name] findITerm GCLK] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {$net eq "NULL"} continue
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set sink [$term getInst]
        set master [[$sink getMaster] getName]
        if {[repeater_kind $master] ne ""} {
          foreach output [$sink getITerms] {
            if {[$output isOutputSignal]} {
              lappend nets [$output getNet]
            }
          }
        } elseif {![string match "${spare_prefix}_*" [$sink getName]] || ![is_flop_kind [regsub {^sg13g2_} $master ""]]} {
          lappend flop_faults "$name clocks [plain_name $sink]/[[$term getMTerm] getName], which is no spare flop"
        }
      }
    }
  }
  set stray [expr {$flops - [tcl::mathop::+ 0 {*}[lmap {name members} $behind {llength $members}]]}]
  set lead [expr {$stray ? "$stray of $flops spare flop clock pins not behind exactly one spare gate: " : ""}]
  if {!$flops} {
    lappend flop_faults "no spare flop"
  }
  verdict [expr {![llength $flop_faults]}] "spare flop gates" [expr {[llength $flop_faults] ? "$lead[first $flop_faults 6]" : \
    "$flops spare flop clock pins, each behind exactly one spare gate"}]

  # GATE
  set faults {}
  set tied 0
  foreach name $gate_names {
    set inst [dict get $gates $name]
    set net [[$inst findITerm GATE] getNet]
    if {$net eq "NULL"} {
      lappend faults "$name/GATE is open"
      continue
    }
    set drivers [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
    set tie [expr {[llength $drivers] == 1 && ![llength [$net getBTerms]] ? [[lindex $drivers 0] getInst] : ""}]
    set own [regsub {_gate$} $name _tielo]
    if {$name in $used_gates} {
      if {$tie ne "" && [string match sg13g2_tie* [[$tie getMaster] getName]]} {
        lappend faults "$name is used by the change, but its GATE is still on [plain_name $tie]"
      }
    } elseif {$tie eq "" || [[$tie getMaster] getName] ne "sg13g2_tielo"} {
      lappend faults "$name/GATE is on [$net getName], driven by [drivers_text $net], not by a sg13g2_tielo alone"
    } elseif {[plain_name $tie] ne $own} {
      lappend faults "$name/GATE is on [plain_name $tie], not on its own $own"
    } else {
      incr tied
    }
  }
  dict for {gate members} $behind {
    if {$gate in $used_gates} continue
    foreach member $members {
      if {[lindex $member 0] in $used_names} {
        lappend faults "[lindex $member 0] is used by the change, but $gate, which clocks it, is not"
      }
    }
  }
  if {![dict size $gates]} {
    lappend faults "no spare clock gate to check"
  }
  verdict [expr {![llength $faults]}] "spare gate enables" [expr {[llength $faults] ? [first $faults 6] : \
    "$tied gates with GATE on their own sg13g2_tielo, [llength $used_gates] used by the change"}]

  # SCE
  set faults {}
  foreach name $gate_names {
    lassign [trace_up [[dict get $gates $name] findITerm SCE]] source_kind source inversions passed
    if {$source_kind ne "port" || $source ne $scan_enable_port} {
      lappend faults "$name/SCE reaches [source_text $source_kind $source], not port $scan_enable_port"
    } elseif {$inversions % 2} {
      lappend faults "$name/SCE is on port $scan_enable_port through an odd number of inverters"
    }
  }
  if {![dict size $gates]} {
    lappend faults "no spare clock gate to check"
  }
  verdict [expr {![llength $faults]}] "spare gate scan enables" [expr {[llength $faults] ? [first $faults 6] : \
    "[dict size $gates] gates with SCE on port $scan_enable_port through buffers"}]

  # CLK
  # A channel cluster's gate takes the branch of the nearest register, which
  # may stand behind a clock gate of the logic.
  set faults {}
  set domains [dict create]
  set above [dict create]
  foreach name $gate_names {
    lassign [trace_up [[dict get $gates $name] findITerm CLK]] source_kind source inversions passed others
    dict set above $name $others
    set domain ""
    if {$source_kind eq "port" && $source eq $clock_source} {
      set domain $clock_source
    } elseif {$source_kind eq "cell"} {
      set domain [domain_of_cell $source]
    }
    dict set domains $name $domain
    if {[llength $passed]} {
      lappend faults "$name/CLK is behind spare gate [join $passed {, }]"
    } elseif {$domain eq ""} {
      lappend faults "$name/CLK reaches [source_text $source_kind $source], which heads no domain's clock tree"
    } elseif {$inversions % 2} {
      lappend faults "$name/CLK is on the $domain tree through an odd number of inverters"
    }
  }
  if {![dict size $gates]} {
    lappend faults "no spare clock gate to check"
  }
  set counts [lmap domain [lsort -unique [dict values $domains]] {
    string cat [llength [lsearch -all [dict values $domains] $domain]] " on " [expr {$domain eq "" ? "no tree" : $domain}]
  }]
  verdict [expr {![llength $faults]}] "spare gate clocks" [expr {[llength $faults] ? [first $faults 6] : \
    "[dict size $gates] gates on a domain's clock tree ([join $counts {, }])"}]

  puts $out "# spare clock gates: gate, x and y in um, clock domain, used or free, flop count, then the flops behind it"
  foreach name $gate_names {
    lassign [centre [dict get $gates $name]] x y
    set members [expr {[dict exists $behind $name] ? [dict get $behind $name] : {}}]
    set domain [dict get $domains $name]
    set state [expr {$name in $used_gates ? "used" : "free"}]
    puts $out [format "%s %.1f %.1f %s %s %d %s" $name $x $y [expr {$domain eq "" ? "none" : $domain}] $state \
      [llength $members] [join [lmap member $members {lindex $member 0}] " "]]
    set clusters [lsort -unique -dictionary [lmap member $members {lindex $member 1}]]
    set behind_gates [expr {[llength [dict get $above $name]] ? " behind [join [dict get $above $name] {, }]" : ""}]
    puts [format "spare gate %s at (%.1f, %.1f) on %s%s, %s, %s" $name $x $y [expr {$domain eq "" ? "no domain" : $domain}] $behind_gates $state \
      [expr {[llength $members] ? "[llength $members] flops of [join $clusters {, }]" : "no flops"}]]
  }
}

check "spare tie fanout" {
  set faults {}
  set most 0
  foreach record $ties {
    lassign $record inst cluster kind
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      set loads 0
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        incr loads
        if {![string match "${spare_prefix}_*" [[$term getInst] getName]]} {
          lappend faults "[$net getName] drives [plain_name [$term getInst]]/[[$term getMTerm] getName], which is no spare"
        }
      }
      incr loads [llength [$net getBTerms]]
      set most [expr {max($most, $loads)}]
      if {$loads > $spare_tie_fanout} {
        lappend faults "[$net getName] has $loads loads"
      }
    }
  }
  verdict [expr {[llength $ties] && ![llength $faults]}] "spare tie fanout" [expr {[llength $faults] ? [first $faults 6] : \
    "[llength $ties] tie cells, at most $most loads each (limit $spare_tie_fanout), spare inputs only"}]
}

# A spare that a change used may stand in a chain, and no other.
check "spare scan" {
  set chains [open [need_file $chains_file]]
  set members 0
  set found {}
  set stitched {}
  while {[gets $chains line] >= 0} {
    set words [string map {\\ ""} [split [string trim $line]]]
    if {![llength $words] || [string match #* [lindex $words 0]] || [lindex $words 0] eq "chain"} continue
    if {[lindex $words 0] ni {flop lockup}} {
      close $chains
      error "cannot read '$line' in $chains_file"
    }
    incr members
    if {![string match "${spare_prefix}_*" [lindex $words 1]]} continue
    if {[lindex $words 1] in $used_names} {
      lappend stitched [lindex $words 1]
    } else {
      lappend found [lindex $words 1]
    }
  }
  close $chains
  set used_text [expr {[llength $stitched] ? ", and [llength $stitched] used by the change stand in them ([first $stitched])" : ""}]
  verdict [expr {$members && ![llength $found]}] "spare scan" [expr {[llength $found] ? "free spares in the chains: [first $found]" : \
    "none of the $members chain members in [file tail $chains_file] is a free spare$used_text"}]
}

# decaps
check "decaps" {
  set cap8 [dict get $decap_cells sg13g2_decap_8]
  set counts [dict create]
  set total 0.0
  set loose {}
  foreach inst $decaps {
    set master [[$inst getMaster] getName]
    if {![dict exists $decap_cells $master]} {
      error "[plain_name $inst] is a $master, whose capacitance the settings do not give"
    }
    dict incr counts $master
    set total [expr {$total + [dict get $decap_cells $master]}]
    if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
      lappend loose "[plain_name $inst] [$inst getPlacementStatus]"
    }
  }
  set mix [join [lmap {master count} $counts {string cat $count " " $master}] ", "]
  # The sum is rounded to 0.001 fF before it is compared, so that the rounding
  # error of adding thousands of cells cannot decide the verdict.
  set total_ff [expr {round($total * 1e6) / 1e3}]
  set ok [expr {[llength $decaps] && abs($total_ff - $decap_target * 1e3) <= $cap8 * 1e3}]
  verdict $ok "decaps" [expr {[llength $decaps] ? [format "%d cells (%s), %.3f pF against %.1f pF, within %.4f pF of it" \
    [llength $decaps] $mix $total $decap_target $cap8] : "no decap cell in $db_file"}]
  if {![llength $decaps]} {
    verdict 0 "decap status" "no decap cell"
  } else {
    verdict [expr {![llength $loose]}] "decap status" [expr {[llength $loose] ? \
      "[llength $loose] decaps neither LOCKED nor FIRM: [first $loose]" : "[llength $decaps] decaps LOCKED or FIRM"}]
  }
}
close $out

puts "spares $level: [expr {$failed ? "FAIL, $failed checks missed" : "PASS"}]"
exit [expr {$failed ? 1 : 0}]
