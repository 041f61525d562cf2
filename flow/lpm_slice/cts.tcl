source [file join [file dirname [info script]] load.tcl]
read_stage place
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set cts_options {}
run_hook cts_start

# open the pin channels
# The tree builder places its buffers legally as it goes, and the channel
# fences, exclusive or inclusive, turned the leaves of the bank read registers
# out of the channels, up to 200 um away across an SRAM. The bank cells stand in
# their channels by now, so the fences are removed and clock and repair buffers
# may join them.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# clock tree
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -apply_ndr $cts_ndr {*}$cts_options
report_cts -out_file $build/cts.tree.rpt

# sram clock pins
# An SRAM clock pin must branch off the register tree below its root, not on a
# tree of its own, so that one builder balances the SRAMs against the registers
# that talk to them. Each net on the way up from a flop is marked, then each SRAM
# pin is followed up to the first marked net.
proc clock_driver_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [$input getNet]
        }
      }
    }
  }
  return NULL
}

set block [ord::get_db_block]
set register_nets [dict create]
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock"] {
  set iterm [$block findITerm [get_full_name $pin]]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set net [$iterm getNet]
  while {$net ne "NULL" && ![dict exists $register_nets [$net getName]]} {
    dict set register_nets [$net getName] 1
    set net [clock_driver_input $net]
  }
}
set apart 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach name $sram_clock_pins {
    set net [[$inst findITerm $name] getNet]
    set own 0
    while {$net ne "NULL" && ![dict exists $register_nets [$net getName]]} {
      incr own
      set net [clock_driver_input $net]
    }
    set joins [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
    puts "cts: [$inst getName]/$name joins the register tree at $joins behind $own buffer(s) of its own"
    if {$net eq "NULL" || [$net getName] eq [get_full_name [get_nets -of_objects [get_ports clk]]]} {
      incr apart
    }
  }
}
if {$apart} {
  error "cts: $apart SRAM clock pins are on a tree of their own"
}

# port budgets against the tree
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold
run_hook cts_repair
detailed_placement
check_placement
global_connect

# reports
estimate_parasitics -placement
report_clock_arrivals $build/cts.arrivals.rpt
report_clock_skew -digits 3
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock -fields {fanout capacitance slew} \
  -digits 3 > $build/cts.setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock -digits 3 > $build/cts.hold.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_utilization
run_hook cts_end

write_db $build/cts.odb
