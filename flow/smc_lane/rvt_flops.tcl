# RVT FLOPS
# The hold ECO turns a few scan flops into their RVT twins, so the stages from the ECO on read the RVT flops'
# Liberty too: at both corners in a two-corner session, else at the session's one corner.
if {[sta::multi_scene]} {
  foreach {corner_name tag} {slow SS fast FF} {
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_RVT_${tag}_nldm_2*.lib*]] {
      read_liberty -corner $corner_name $lib
    }
  }
} else {
  foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner_tag}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
