# PATHS
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set out_dir $::env(PNR_DIR)
set sram_masters {
  RM_IHPSG13_1P_2048x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}

# CORNERS
# Slow and fast stay loaded together, so that repair sees both ends.
proc read_corners {} {
  global platform_dir sram_dir sram_masters
  define_corners slow fast
  read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach master $sram_masters {
    read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
  }
}

# CORNER PARASITICS
# One extraction serves every corner, as at sign-off, which reads the same
# rules and the technology LEF's cut resistances and then scales the
# capacitance of each corner's copy: 1.12 at the slow corner and 0.88 at the
# fast one (the C_UNIT of its SPEF files). The flow's post-route stages time
# on the same scaled copies, so that they repair against the model that
# judges them.
set corner_c_scale {slow 1.12 typ 1.0 fast 0.88}

proc write_corner_spefs {stage} {
  global out_dir corner_c_scale
  dict for {corner scale} $corner_c_scale {
    set in [open $out_dir/$stage.spef r]
    set out [open $out_dir/$stage.$corner.spef.tmp w]
    set found 0
    for {set line_number 0} {$line_number < 40 && [gets $in line] >= 0} {incr line_number} {
      if {[string match {\*C_UNIT *} $line]} {
        if {$line ne "*C_UNIT 1 PF"} { error "$stage.spef: unexpected capacitance unit '$line'" }
        set line "*C_UNIT $scale PF"
        set found 1
      }
      puts $out $line
      if {$found} break
    }
    if {!$found} { error "$stage.spef: no *C_UNIT line in its header" }
    fcopy $in $out
    close $in
    close $out
    file rename -force $out_dir/$stage.$corner.spef.tmp $out_dir/$stage.$corner.spef
  }
}

# The flow keeps slow and fast loaded in one session for repair.
proc read_corner_spefs {stage} {
  global out_dir
  read_spef -corner slow $out_dir/$stage.slow.spef
  read_spef -corner fast $out_dir/$stage.fast.spef
}

proc open_stage {name} {
  global out_dir
  read_db $out_dir/$name.odb
}
