# grasmere_sts design session

source $::env(FLOW_COMMON)/open.tcl

set tile_views $::env(FLOW_TILE_VIEWS)
set sram_masters {fakeram_256x64 fakeram7_256x32}

# Read the design with its macros at both corners, and the mode's constraints.
# The fakeram views are typical only, so both corners read the same file.
proc open_top {file} {
  global platform_dir level tile_views sram_masters

  if {[file extension $file] eq ".odb"} {
    read_db $file
  } else {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $::env(FLOW_VT) {
      read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
    }
    foreach master $sram_masters {
      read_lef $platform_dir/lef/$master.lef
    }
    read_lef $tile_views/sts_tile.lef
  }

  define_corners ss ff
  set lib_dir $platform_dir/lib/NLDM
  foreach {corner kit_corner} {ss SS ff FF} {
    foreach vt $::env(FLOW_VT) {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
    }
    foreach master $sram_masters {
      read_liberty -corner $corner $lib_dir/$master.lib
    }
    read_liberty -corner $corner $tile_views/sts_tile_$corner.lib
  }

  if {[file extension $file] ne ".odb"} {
    read_verilog $file
    link_design $level
  }

  read_sdc $::env(FLOW_SDC)
  source $platform_dir/setRC.tcl
  set_dont_use $::env(FLOW_DONT_USE)
}

# Find instances by master name, in name order
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -index 0 $found] {lindex $pair 1}]
}
