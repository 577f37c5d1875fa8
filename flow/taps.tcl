source flow/settings.tcl
read_db $build_dir/3_pdn.odb

# Row ends take a tap too, so that the short rows beside macros and the keep-out are tied.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/4_taps.odb
