# Design session for ASAP7

package require json

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(FLOW_BUILD)
set level $::env(FLOW_LEVEL)

set settings_file [open $::env(FLOW_SETTINGS)]
set settings [json::json2dict [read $settings_file]]
close $settings_file

# Turn unmatched SDC objects into errors. OpenSTA only warns when a get_*
# pattern matches nothing, and a constraint on nothing would then pass.
rename sta::sta_warn sta::sta_warn_plain
proc sta::sta_warn {id message} {
  if {$id in {349 351 353 354 355 356 357 361 363 366}} {
    sta::sta_error $id $message
  }
  sta::sta_warn_plain $id $message
}

# Read the design with both corners and the mode's constraints
proc open_design {file} {
  global platform_dir level

  set vt_tags {}
  foreach vt $::env(FLOW_VT) {
    lappend vt_tags [string map {VT {}} $vt]
  }

  if {[file extension $file] eq ".odb"} {
    read_db $file
  } else {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach tag $vt_tags {
      read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
  }

  define_corners ss ff
  foreach {corner kit_corner} {ss SS ff FF} {
    foreach vt $::env(FLOW_VT) {
      set lib_dir $platform_dir/lib/NLDM
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
    }
  }

  if {[file extension $file] ne ".odb"} {
    read_verilog $file
    link_design $level
  }

  read_sdc $::env(FLOW_SDC)
  source $platform_dir/setRC.tcl
  set_dont_use $::env(FLOW_DONT_USE)
}

# Stop on any unconstrained endpoint, unclocked register or missing delay
proc require_constrained {} {
  if {![check_setup -verbose]} {
    error "check_setup found timing that is not constrained"
  }
}

proc write_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  puts "Wrote $build_dir/$name.odb"
}
