set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_macros {fakeregfile_128x64 fakeram7_256x32}

proc vt_tag {flavour} {
  return [string map {LVT L RVT R SLVT SL} $flavour]
}

# Release dates as the platform names them; a second SIMPLE release at FF is not used.
set kit_releases {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}

proc kit_liberty {corner flavours} {
  set files {}
  foreach flavour $flavours {
    dict for {group release} $::kit_releases {
      set found [glob -nocomplain $::kit_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}.lib*]
      if {[llength $found] != 1} {
        error "kit: expected one $group $flavour $corner library of $release, found [llength $found]"
      }
      lappend files [lindex $found 0]
    }
  }
  foreach macro $::kit_macros {
    lappend files $::kit_dir/lib/NLDM/$macro.lib
  }
  return $files
}

proc kit_lefs {flavours} {
  set files [list $::kit_dir/lef/asap7_tech_1x_201209.lef]
  foreach flavour $flavours {
    lappend files $::kit_dir/lef/asap7sc7p5t_28_[vt_tag $flavour]_1x_220121a.lef
  }
  foreach macro $::kit_macros {
    lappend files $::kit_dir/lef/$macro.lef
  }
  return $files
}
