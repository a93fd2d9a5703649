# The kit's libraries of one corner and the macro's typical view, as sign-off reads them, for the
# timing sessions that load a single corner.
# With both corners loaded, the FF arcs from A of the RVT XOR2 and XNOR2 cells are dropped, because
# the kit's FF library for them comes from another release whose arcs differ from the SS one's.
proc read_corner_libs {platform corner} {
  set nldm $platform/lib/NLDM
  foreach vt {LVT SLVT RVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty $nldm/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  read_liberty $nldm/fakeregfile_32x46.lib
}
