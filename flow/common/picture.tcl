# LAYOUT PICTURE
set kit $::env(PLATFORM_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Layers that would cover the rest, such as the top layer of a block's grid and signals
set options {}
foreach layer [expr {[info exists ::env(HIDDEN_LAYERS)] ? $::env(HIDDEN_LAYERS) : {}}] {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution $::env(RESOLUTION) {*}$options $::env(PICTURE)
