set fault $::env(SPARE_BAD_CASE)
read_db $::env(SPARE_BAD_FROM)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc spares_matching {pattern} {
  return [lsort -dictionary [lmap inst [$::block getInsts] {
    expr {[regexp $pattern [$inst getName]] ? [$inst getName] : [continue]}
  }]]
}

proc first_gate {} {
  set name [lindex [spares_matching {^spare_g\d\d_gate$}] 0]
  if {$name eq ""} {
    error "no spare clock gate in the database"
  }
  return [$::block findInst $name]
}

proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  foreach object [list $inst $old $net] {
    if {$object ne "NULL"} {
      $object setDoNotTouch 0
    }
  }
  $iterm disconnect
  $iterm connect $net
  lappend ::touched $old $net
}

# A moved pin has no wire, so the bad database's SPEF gives each net that
# gained or lost a pin a lumped load on its driver, to keep the report from
# stopping on partial parasitics.
proc lumped_net {net} {
  set driver ""
  set pins {}
  foreach term [$net getITerms] {
    set pin "[[$term getInst] getName]:[[$term getMTerm] getName]"
    if {[$term isOutputSignal]} {
      set driver $pin
    } elseif {[$term isInputSignal]} {
      lappend pins $pin
    }
  }
  if {$driver eq ""} {
    return ""
  }
  set text "\n*D_NET [$net getName] 0.001\n*CONN\n*I $driver O\n"
  foreach pin $pins {
    append text "*I $pin I\n"
  }
  append text "*CAP\n1 $driver 0.001\n*RES\n"
  set index 0
  foreach pin $pins {
    append text "[incr index] $driver $pin 1.0\n"
  }
  return "$text*END\n"
}

set touched {}

switch $fault {
  open-input {
    set name [lindex [spares_matching {^spare_.+_nand2_1_\d+$}] 0]
    if {$name eq ""} {
      error "no spare NAND2 in the database"
    }
    set inst [$block findInst $name]
    set iterm [$inst findITerm A]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "$name/A is open already"
    }
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch 1
    $inst setDoNotTouch 1
    puts "spare_bad: $name/A taken off [$net getName]"
  }
  moved-cluster {
    # The first tile cluster moves 400 um east, or west where east would leave
    # the core.
    set names [spares_matching {^spare_t\d+_\d+_}]
    if {![llength $names]} {
      error "no tile cluster in the database"
    }
    regexp {^spare_(t\d+_\d+)_} [lindex $names 0] -> cluster
    set members [spares_matching "^spare_${cluster}_"]
    set step [expr {400 * $dbu}]
    set core [$block getCoreArea]
    set east 0
    foreach name $members {
      set east [expr {max($east, [[[$block findInst $name] getBBox] xMax])}]
    }
    if {$east + $step > [$core xMax]} {
      set step [expr {-$step}]
    }
    foreach name $members {
      set inst [$block findInst $name]
      set status [$inst getPlacementStatus]
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + $step}] $y
      $inst setPlacementStatus $status
    }
    puts "spare_bad: moved $cluster by [expr {$step / $dbu}] um, [llength $members] cells"
  }
  no-decap {
    set removed 0
    foreach inst [$block getInsts] {
      if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    if {!$removed} {
      error "no decap in the database"
    }
    puts "spare_bad: $removed decaps deleted"
  }
  gate-bypass {
    # The first spare flop below the first gate moves onto the gate's own
    # clock net, a leaf of the domain's tree.
    set gate [first_gate]
    set nets [list [[$gate findITerm GCLK] getNet]]
    set flop ""
    while {$flop eq "" && [llength $nets]} {
      set nets [lassign $nets net]
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set sink [$term getInst]
        if {[regexp {^spare_.+_sdfrbp_1_\d+$} [$sink getName]]} {
          set flop $sink
          break
        }
        foreach output [$sink getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    if {$flop eq ""} {
      error "[$gate getName] clocks no spare flop"
    }
    set tree [[$gate findITerm CLK] getNet]
    set pin [$flop findITerm CLK]
    set old [[$pin getNet] getName]
    reconnect $pin $tree
    puts "spare_bad: [$flop getName]/CLK moved from $old to [$tree getName], the clock of [$gate getName]"
  }
  gate-tiehi {
    # onto the spare tie-high net with the fewest loads
    set gate [first_gate]
    set best ""
    set fewest inf
    foreach name [spares_matching {^spare_.+_tiehi_\d+$}] {
      set net [[[$block findInst $name] findITerm L_HI] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] < $fewest} {
        set best $net
        set fewest [llength [$net getITerms]]
      }
    }
    if {$best eq ""} {
      error "no spare tie-high cell in the database"
    }
    reconnect [$gate findITerm GATE] $best
    puts "spare_bad: [$gate getName]/GATE moved to [$best getName]"
  }
  gate-sce-low {
    set gate [first_gate]
    set low [[$gate findITerm GATE] getNet]
    if {$low eq "NULL"} {
      error "[$gate getName]/GATE is open"
    }
    reconnect [$gate findITerm SCE] $low
    puts "spare_bad: [$gate getName]/SCE moved to [$low getName]"
  }
  default {
    error "unknown fault $fault"
  }
}

write_db $::env(SPARE_BAD_DB)

if {[llength $touched]} {
  file copy -force $::env(SPARE_BAD_SPEF_FROM) $::env(SPARE_BAD_SPEF)
  set spef [open $::env(SPARE_BAD_SPEF) a]
  foreach net [lsort -unique $touched] {
    if {$net ne "NULL"} {
      puts -nonewline $spef [lumped_net $net]
    }
  }
  close $spef
}
