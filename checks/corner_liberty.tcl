# the kit's Liberty of every threshold flavour at one corner (its tag, SS or FF), and the macros' typical views
proc read_corner_liberty {platform tag} {
  foreach flavor $::threshold_flavors {
    foreach family $::cell_libraries {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${flavor}_$tag] $family]
    }
  }
  foreach macro $::macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}
