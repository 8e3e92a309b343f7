# the banks join the register tree once it is built: the builder would give them a shallow tree of
# their own and clock them early
set block [ord::get_db_block]
set bank_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend bank_clock_pins [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}

clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets

hang_macro_clock_pins $bank_clock_pins
