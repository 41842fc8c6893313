# Liberty of each corner for the project's own OpenROAD scripts: standard cells from the run-time platform
# copy, the SRAM from the run-time kit copy, the same views that signoff/cbt.toml names. 'extraction' is the
# name of sign-off's SPEF at that corner.
set ::cbt_corners {
  slow {cells sg13g2_stdcell_slow_1p08V_125C sram slow_1p08V_125C extraction slow_1p08V_125C}
  typ  {cells sg13g2_stdcell_typ_1p20V_25C   sram typ_1p20V_25C   extraction typ_1p20V_25C}
  fast {cells sg13g2_stdcell_fast_1p32V_m40C sram fast_1p32V_m55C extraction fast_1p32V_m40C}
}

# Reads one corner's Liberty; with sta_corner, into that corner of a multi-corner session.
# An unknown corner stops the script.
proc cbt_read_corner {corner {sta_corner ""}} {
  if {![dict exists $::cbt_corners $corner]} {
    error "corners.tcl: no corner '$corner'"
  }
  set views [dict get $::cbt_corners $corner]
  set libs [list $::env(PLATFORM_DIR)/lib/[dict get $views cells].lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_[dict get $views sram].lib]
  foreach lib $libs {
    if {$sta_corner eq ""} {
      read_liberty $lib
    } else {
      read_liberty -corner $sta_corner $lib
    }
  }
}

proc cbt_extraction {corner} {
  return [dict get $::cbt_corners $corner extraction]
}

# Sign-off's SPEF of one corner in a parasitics folder; a missing or empty file stops the script.
proc cbt_extraction_file {folder corner} {
  set spef $folder/[cbt_extraction $corner].spef
  if {![file exists $spef] || [file size $spef] == 0} {
    utl::error FLW 951 "no extraction at $corner ($spef)"
  }
  return $spef
}
