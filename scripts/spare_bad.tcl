set fault $::env(SPARE_BAD_CASE)
read_db $::env(SPARE_BAD_FROM)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc spares_matching {pattern} {
  return [lsort -dictionary [lmap inst [$::block getInsts] {
    expr {[regexp $pattern [$inst getName]] ? [$inst getName] : [continue]}
  }]]
}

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
  default {
    error "unknown fault $fault"
  }
}

write_db $::env(SPARE_BAD_DB)
