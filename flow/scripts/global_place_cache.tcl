# Node cache after global placement: the steps of every level, then the
# spare cells beside bank selection
source $::env(SCRIPTS)/global_place_post.tcl
source $::env(SCRIPTS)/spare_cells_cache.tcl
