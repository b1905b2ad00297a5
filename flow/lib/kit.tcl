# ASAP7 kit views

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM

# Vt flavours in use, the first gives flops and clock buffers
set kit_vts {L R SL}

# Corners as the kit's Liberty files name them
set kit_corners {slow SS fast FF typical TT}

set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_sram_lef $kit_dir/lef/fakeram_256x128.lef
set kit_sram_lib $kit_lib_dir/fakeram_256x128.lib

proc kit_vt_name {vt} {
  return [dict get {L LVT R RVT SL SLVT} $vt]
}

# SRAM view at one corner (SS, TT or FF)
# The kit's view is typical only. Copies scaled to each corner by
# scripts/sram_corner_scale.py lie in the build folder.
proc kit_sram_view {corner} {
  set view $::env(BUILD_DIR)/lib/fakeram_256x128_$corner.lib
  if {![file exists $view]} {
    error "kit_sram_view: no $view"
  }
  return $view
}

proc kit_cell_lefs {} {
  global kit_dir kit_vts
  set lefs {}
  foreach vt $kit_vts {
    lappend lefs $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  return $lefs
}

proc kit_cell_gds {} {
  global kit_dir kit_vts
  set files {}
  foreach vt $kit_vts {
    lappend files $kit_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
  }
  return $files
}

# Liberty of every flavour at one corner (SS, TT or FF)
proc kit_cell_libs {corner {vts ""}} {
  global kit_lib_dir kit_vts
  if {$vts eq ""} {
    set vts $kit_vts
  }
  set libs {}
  foreach vt $vts {
    set name [kit_vt_name $vt]
    foreach group {AO INVBUF OA SIMPLE} {
      set found [glob $kit_lib_dir/asap7sc7p5t_${group}_${name}_${corner}_nldm_2*.lib.gz]
      lappend libs [lindex [lsort $found] 0]
    }
    lappend libs $kit_lib_dir/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
  }
  return $libs
}

proc kit_seq_lib {corner vt} {
  global kit_lib_dir
  return $kit_lib_dir/asap7sc7p5t_SEQ_[kit_vt_name $vt]_${corner}_nldm_220123.lib
}

# Library name inside a Liberty file, which is not always its file name
proc kit_library_name {path} {
  set channel [open $path r]
  if {[file extension $path] eq ".gz"} {
    zlib push gunzip $channel
  }
  set name ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*library\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      break
    }
  }
  close $channel
  return $name
}
