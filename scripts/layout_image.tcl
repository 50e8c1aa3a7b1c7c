# needs QT_QPA_PLATFORM=offscreen without a display
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# cells, macros, pins and signal wires; supply wires hidden
set options {}
foreach option {Nets/Power Nets/Ground} {
  lappend options -display_option [list $option false]
}
save_image -width $::env(LAYOUT_WIDTH) {*}$options $::env(LAYOUT_IMAGE)
