# ----------------------------------------------------------------------
# gplace.tcl
# Global placement around the fixed macros and slices
# ----------------------------------------------------------------------

source flow/common.tcl
open_checkpoint scan

global_placement -timing_driven -routability_driven -density $place_density

save_checkpoint gplace
