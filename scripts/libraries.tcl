# ============================================================================
# libraries.tcl : cell and SRAM Liberty files of one corner
# ============================================================================
set cau_vt_flavors   {LVT RVT SLVT}
set cau_sram_masters {fakeram_256x64 fakeram7_64x256 fakeram7_64x28}

# Files of one corner (SS, FF or TT); a missing one is an error
proc cau_corner_libraries {tag} {
  set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach vt $::cau_vt_flavors {
    foreach pattern [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                          OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                          SEQ_${vt}_${tag}_nldm_220123.lib] {
      lappend files $library_dir/asap7sc7p5t_$pattern
    }
  }
  foreach master $::cau_sram_masters {
    lappend files $library_dir/$master.lib
  }
  foreach file $files {
    if {![file readable $file]} {
      error "library $file is missing"
    }
  }
  return $files
}

# Corners by name, each with its file tag, as {slow SS fast FF}
proc cau_read_libraries {corner_files} {
  define_corners {*}[dict keys $corner_files]
  dict for {corner tag} $corner_files {
    foreach file [cau_corner_libraries $tag] {
      read_liberty -corner $corner $file
    }
  }
}
