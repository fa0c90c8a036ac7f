set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set sram_masters {fakeram7_64x28 fakeram_256x64 fakeram7_64x256}
set threshold_flavours {R L SL}
set corner_tags {slow SS typical TT fast FF}

# fractional drives crowd the pins, DFFHQx4 has no scan twin, and no scan flop has an asynchronous reset
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx* ICGx*DC*}

proc read_physical_libraries {} {
  global platform_dir sram_masters threshold_flavours
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $threshold_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach ram $sram_masters {
    read_lef $platform_dir/lef/$ram.lef
  }
}

# the standard cells come first, since the first library sets the units (ps, fF)
proc read_timing_libraries {corners} {
  global lib_dir sram_masters threshold_flavours corner_tags kit_dont_use
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set tag [dict get $corner_tags $corner]
    set files {}
    foreach vt $threshold_flavours {
      lappend files $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
      lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
      lappend files $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
      lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
      lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
    # the SRAM views are typical only, and serve every corner
    foreach ram $sram_masters {
      lappend files $lib_dir/$ram.lib
    }
    foreach file $files {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
  set_dont_use $kit_dont_use
}
