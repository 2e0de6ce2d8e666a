# Picture of a placed level from its DEF, for openroad under an offscreen display

source flow/settings/kit.tcl
source flow/settings/$::env(LEVEL).tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

save_image -width $::env(WIDTH) $::env(IMAGE)
