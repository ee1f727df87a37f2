source flow/settings.tcl
# a speed grade reads its own settings after the release's, and each changes only what it names
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}
set_thread_count $threads

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/$trie_macro.lef
read_lef $platform/lef/$bucket_macro.lef

# slow corner for setup, fast corner for hold
define_corners slow fast
set lib_dir $platform/lib/NLDM
foreach {corner tag} {slow SS fast FF} {
  foreach vt $vt_flavours {
    foreach {group version} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$version.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/$trie_macro.lib
  read_liberty -corner $corner $lib_dir/$bucket_macro.lib
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $name]
    if {$found ne "NULL"} { return $found }
  }
  error "setup: no site $name"
}

# instance names as written in the RTL, without the escapes of the database
proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc load_design {database} {
  global design
  if {[file extension $database] eq ".v"} {
    read_verilog $database
    link_design $design
  } else {
    read_db $database
  }
  set_dont_use $::dont_use
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# functional constraints, for the stages that time the design
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/classifier_func.sdc"}]
proc read_constraints {} {
  read_sdc $::func_sdc
}

proc save_stage {path} {
  file mkdir [file dirname $path]
  write_db $path.odb
  write_def $path.def
}
