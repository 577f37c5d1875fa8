# The kit's Liberty files carry timing groups on output ports, which OpenSTA reports at every read and ignores.
suppress_message STA 1212

# SLOW CORNER
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}

# The SRAM and register file have a typical view only.
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
