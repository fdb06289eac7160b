# The kit's standard cells at one corner

# Read the Liberty views of one corner ("ss", "tt" or "ff") for each of the
# threshold voltages given ("LVT RVT SLVT")
proc read_corner_cells {flow_home corner vts} {
  set lib_dir $flow_home/platforms/asap7/lib/NLDM
  set kit_corner [string toupper $corner]
  foreach vt $vts {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
  }
}
