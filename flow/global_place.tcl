# ============================================================================
# global_place.tcl : port buffers, global placement and scan stitch
# ============================================================================

source flow/open.tcl
open_stage floorplan

buffer_ports -buffer_cell $port_buffer

global_placement -timing_driven -density $place_density

source flow/scan_stitch.tcl
global_connect

# The stitch moved every SI and placed the port buffers of the chains, so the
# placement settles once more around the new links.
global_placement -incremental -density $place_density

save_stage global
