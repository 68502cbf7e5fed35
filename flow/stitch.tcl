# Scan chains stitched by location after global placement
source flow/load.tcl
source flow/chains.tcl
open_checkpoint $build_dir/global_place.odb

stitch_chains 0

save_checkpoint $build_dir/stitch.odb
