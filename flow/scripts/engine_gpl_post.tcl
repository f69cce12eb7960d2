# Engine, after global placement: scan chains stitched by location, then the
# input port buffers put back at their pins
source $::env(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
source $::env(PROJECT_DIR)/flow/scripts/port_buffers.tcl
