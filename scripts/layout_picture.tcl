source flow/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/$trie_macro.lef
read_lef $platform/lef/$bucket_macro.lef
read_def $::env(DEF)

# the supply straps cover the die and would hide the cells and signal wires
save_image -width 1800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} -display_option {Instances/Physical/* false} $::env(PICTURE)
