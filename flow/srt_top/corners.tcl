# From the clock tree on, the top is timed and repaired at SS and FF in one session, each corner
# with its own view of the tile. Corners must be named before the first library is read.
set platform $::env(FLOW_HOME)/platforms/asap7
set corners {SS FF}
define_corners {*}$corners
foreach corner $corners {
  foreach vt {LVT SLVT} {
    foreach library [list \
      asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $platform/lib/NLDM/$library
    }
  }
  read_liberty -corner $corner build/srt_tile/views/srt_tile_$corner.lib
}
