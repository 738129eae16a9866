proc read_cell_views {macros} {
  set platform $::env(PLATFORM_DIR)

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef [macro_view $macro lef]
  }
}

proc timing_view_files {macros corner} {
  set platform $::env(PLATFORM_DIR)
  set corner_tag [dict get {ss SS ff FF tt TT} $corner]
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $group _] family stamp
      lappend files $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner_tag}_nldm_${stamp}.lib.gz
    }
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
  }
  foreach macro $macros {
    lappend files [macro_view $macro lib $corner]
  }
  return $files
}

proc read_timing_views {macros corner} {
  foreach file [timing_view_files $macros $corner] {
    read_liberty $file
  }
}

# one timing corner per entry of corners, each with its own libraries
proc read_corner_views {macros corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [timing_view_files $macros $corner] {
      read_liberty -corner $corner $file
    }
  }
}

# the kit's SRAM views are typical only, and a hardened partition has one view per corner
proc macro_view {macro kind {corner ss}} {
  if {[info exists ::env(VIEWS_[string toupper $macro])]} {
    set folder $::env(VIEWS_[string toupper $macro])
    if {$kind eq "lef"} {
      return $folder/$macro.lef
    }
    return $folder/${macro}_$corner.lib
  }
  if {$kind eq "lib"} {
    return $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
  }
  return $::env(PLATFORM_DIR)/lef/$macro.lef
}

proc apply_dont_use {} {
  set names [split [string trim [read_file $::env(DONT_USE_LIST)]] "\n"]
  if {[llength $names] == 0} {
    error "the dont-use list $::env(DONT_USE_LIST) is empty"
  }

  # DFFHQx4 has no scan twin, so repairs must not bring it back
  lappend names DFFHQx4_ASAP7_75t_*

  # Registers and latches stay LVT, for the clock-to-output that the insertion budget assumes (R12).
  # Timing-driven placement would otherwise resize every scan flop to RVT.
  lappend names SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
  lappend names DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL
  set_dont_use $names
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}
