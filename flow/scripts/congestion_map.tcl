source [file dirname [info script]]/setup.tcl
open_stage 7_grt

# ROUTING CONGESTION
# The global router's usage of each tile, all layers together, as the GUI's
# heat map. OpenROAD runs with an offscreen display for this.
if {![grt::have_routes]} {
  error "congestion_map: 7_grt.odb holds no global route"
}
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $out_dir/7_congestion.csv
