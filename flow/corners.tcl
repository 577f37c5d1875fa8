# The kit's Liberty files carry timing groups on output ports, which OpenSTA reports at every read and ignores.
suppress_message STA 1212
# Both corners read the same SRAM and register file views, and OpenSTA notes the second read of each.
suppress_message STA 1140

# SLOW AND FAST CORNERS
# The SRAM and register file have a typical view only, which serves both corners under the SDC's derate.
set lib_dir $platform_dir/lib/NLDM
define_corners slow fast
foreach {corner code} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}
