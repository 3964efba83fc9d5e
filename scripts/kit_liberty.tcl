# The kit's Liberty files at one corner (SS, TT or FF), in the threshold
# flavours the flow uses, and the SRAM and register file views, which are
# typical only and serve every corner.
proc kit_libraries {library_dir lib_code macros} {
  set libraries {}
  foreach group {AO_LVT AO_RVT AO_SLVT OA_LVT OA_RVT OA_SLVT SIMPLE_LVT SIMPLE_RVT SIMPLE_SLVT} {
    lappend libraries $library_dir/asap7sc7p5t_${group}_${lib_code}_nldm_211120.lib.gz
  }
  foreach vt {LVT RVT SLVT} {
    lappend libraries $library_dir/asap7sc7p5t_INVBUF_${vt}_${lib_code}_nldm_220122.lib.gz
    lappend libraries $library_dir/asap7sc7p5t_SEQ_${vt}_${lib_code}_nldm_220123.lib
  }
  foreach macro $macros {
    lappend libraries $library_dir/$macro.lib
  }
  return $libraries
}
