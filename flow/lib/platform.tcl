# ASAP7 platform

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set cell_height 0.270

# Cell libraries by threshold and corner
proc vt_tag {vt} {
  return [string map {RVT R LVT L SLVT SL} $vt]
}

proc cell_lefs {vt_list} {
  global platform_dir
  set lefs {}
  foreach vt $vt_list {
    lappend lefs $platform_dir/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
  }
  return $lefs
}

proc cell_libs {vt_list corner} {
  global platform_dir
  set libs {}
  foreach vt $vt_list {
    foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz \
                       INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                       OA_${vt}_${corner}_nldm_211120.lib.gz \
                       SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                       SEQ_${vt}_${corner}_nldm_220123.lib] {
      lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_$name
    }
  }
  return $libs
}

proc macro_lef {name} {
  global platform_dir
  return $platform_dir/lef/$name.lef
}

proc macro_lib {name} {
  global platform_dir
  return $platform_dir/lib/NLDM/$name.lib
}

# Cells kept out of mapping and repair
# DFFHQx4 has no scan twin, and the SDFH and ICG cells are placed by the flow itself.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
