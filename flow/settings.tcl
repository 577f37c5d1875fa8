# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_files [list \
  $platform_dir/lef/asap7_tech_1x_201209.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/fakeram_256x64.lef \
  $platform_dir/lef/fakeregfile_128x64.lef]
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set build_dir build/flow

# FLOORPLAN
set die_aspect 1.5
set core_rows 773                ;# 208.71 um
set core_sites 5831              ;# 314.874 um, a die of 319.194 x 213.03 um
set core_margin 2.16             ;# 8 rows and 40 sites
set macro_halo 2.0
set channel_width 18.2           ;# between the two macros of a pair, leaving rows of 14 um inside the halos

set keepout_size 14.0
set keepout_halo 2.0
set keepout_x_fraction 0.40      ;# centre, of the die width from the west edge
set keepout_y_fraction 0.55      ;# centre, of the die height from the south edge
set keepout_layers {M1 M2 M3}

# PINS
set horizontal_pin_layer M4
set vertical_pin_layer M5

# SCAN
set scan_chains 8
set core_chains 7

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
