# ==============================================================================
# post_detail_place.tcl: legal cells and macros
# ==============================================================================

# check_placement stops the stage (DPL-0033) on any instance off its row, off
# the site grid or overlapping another
check_placement -verbose
