# Well taps and row ends, and rows cut around the macros' halos
source flow/load.tcl
open_checkpoint $build_dir/scan.odb

tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

report_utilization "after the taps"

save_checkpoint $build_dir/taps.odb
