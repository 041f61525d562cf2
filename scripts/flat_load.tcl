set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set top $::env(FLAT_TOP)
set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "none"}]
set corners [expr {[info exists ::env(FLAT_CORNERS)] ? $::env(FLAT_CORNERS) : {slow fast}}]

proc need_file {path} {
  if {![file exists $path]} {
    error "$path is missing"
  }
  return $path
}

# libraries
# Only cells and SRAMs are read. A hardened block comes in as its own netlist,
# never as its timing view, so that the design is timed flat.
set liberty(slow) [list sg13g2_stdcell_slow_1p08V_125C ${sram_master}_slow_1p08V_125C]
set liberty(fast) [list sg13g2_stdcell_fast_1p32V_m40C ${sram_master}_fast_1p32V_m55C]
set liberty(typ) [list sg13g2_stdcell_typ_1p20V_25C ${sram_master}_typ_1p20V_25C]
define_corners {*}$corners
foreach corner $corners {
  foreach name $liberty($corner) {
    read_liberty -corner $corner [need_file $platform/lib/$name.lib]
  }
}

# netlists, top first
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog [need_file $netlist]
}
link_design -no_black_boxes $top

# parasitics
# Sign-off scales the extraction's capacitance at slow and fast, and the
# layout's final stage writes those copies beside the nominal file. Each corner
# reads its own copy where there is one, and typical the nominal file.
proc read_corner_spef {spef args} {
  foreach corner $::corners {
    set copy [file rootname $spef].$corner.spef
    if {$corner ne "typ" && ![file exists $copy]} {
      error "$copy is missing beside $spef"
    }
    read_spef -corner $corner {*}$args [expr {$corner eq "typ" ? $spef : $copy}]
  }
}

# Without the top's own extraction (before the top is routed) its wires are
# ideal, and every figure is an estimate that cannot pass.
set flat_estimate [expr {![info exists ::env(FLAT_SPEF)] || $::env(FLAT_SPEF) eq ""}]
if {$flat_estimate} {
  puts "ESTIMATE: no parasitics for $top, whose own nets are timed as ideal wires"
} else {
  read_corner_spef [need_file $::env(FLAT_SPEF)]
}

# Every copy of a hardened block gets the block's own extraction under its
# instance path.
set block_copies {}
if {[info exists ::env(FLAT_BLOCKS)]} {
  foreach {block spef} $::env(FLAT_BLOCKS) {
    need_file $spef
    set copies [get_cells -hierarchical -quiet -filter "ref_name == $block"]
    if {![llength $copies]} {
      error "no instance of $block in $top"
    }
    foreach copy $copies {
      read_corner_spef $spef -path [get_full_name $copy]
      lappend block_copies [get_full_name $copy]
    }
  }
}
puts "flat: $top, mode $mode, corners $corners, block copies: [expr {[llength $block_copies] ? $block_copies : {none}}]"

# constraints
# The constraints count port budgets from the tree's mean arrival, which they
# take only once the tree is marked as built. A caller that sets
# flat_constraints to 0 reads none.
if {![info exists flat_constraints] || $flat_constraints} {
  set ::clock_tree_built 1
  read_sdc [need_file $::env(FLAT_SDC)]
  set_propagated_clock [all_clocks]
}

# Nets without parasitics would be timed as ideal wires, so an incomplete
# annotation fails the load.
# An output that drives no net, such as that of a spare cell, and an input port
# that drives no load, such as an unused header bit of the 8-port top, have no
# wire to annotate and are not counted.
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "cannot read the parasitic annotation report: $annotation"
}
if {$unannotated > 0} {
  with_output_to_variable listing {report_parasitic_annotation -report_unannotated}
  set open_outputs 0
  foreach line [lrange [split $listing \n] 1 end] {
    set name [string trim $line]
    if {$name eq ""} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [get_nets -quiet -of_objects $pin] in {{} NULL}} {
      incr open_outputs
      continue
    }
    set port [get_ports -quiet $name]
    if {[llength $port] == 1} {
      set net [get_nets -quiet -of_objects $port]
      if {$net in {{} NULL} || ![llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
        incr open_outputs
      }
    }
  }
  set unannotated [expr {$unannotated - $open_outputs}]
  puts "flat: $open_outputs open outputs and unloaded input ports without parasitics"
}
if {$unannotated > 0 && $flat_estimate} {
  puts "ESTIMATE: $unannotated drivers have no parasitics"
} elseif {$unannotated > 0} {
  with_output_to_variable listing {report_parasitic_annotation -report_unannotated}
  puts [join [lrange [split $listing \n] 0 12] \n]
  error "$unannotated drivers have no parasitics"
}
if {!$unannotated} {
  puts "flat: every driver annotated"
}

proc finish {name failed} {
  if {$::flat_estimate} {
    puts "$name: ESTIMATE, not a pass, because parasitics are missing"
    exit 1
  }
  puts "$name: [expr {$failed ? "FAIL, $failed checks missed" : "PASS"}]"
  exit [expr {$failed ? 1 : 0}]
}
