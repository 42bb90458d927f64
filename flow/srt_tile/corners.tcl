# The slow corner sets setup and the fast one hold, so the stages after the tree repair both in
# one session. A timing view still takes one corner a session.
proc read_corner_libraries {} {
    global platform
    define_corners slow fast
    foreach {corner name} {slow SS fast FF} {
        foreach vt {LVT SLVT} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${name}_nldm_211120.lib.gz
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${name}_nldm_220122.lib.gz
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${name}_nldm_211120.lib.gz
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${name}_nldm_220123.lib
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${name}_nldm_211120.lib.gz
        }
    }
}
