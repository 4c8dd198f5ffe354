# =====================================================================
# libs.tcl: standard-cell Liberty files of one corner
# =====================================================================

# The platform's files for LVT, RVT and SLVT at SS, TT or FF
proc corner_libraries {corner} {
  set folder /opt/orfs/flow/platforms/asap7/lib/NLDM
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files $folder/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $folder/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $folder/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $folder/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $folder/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}
