set stage $::env(STAGE)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(BUILD_DIR)/$stage.def

# Cells, macros and the upper grid layers, without signal nets and blockages.
set options {}
foreach {control visible} {
  Layers/* false Layers/Metal5 true Layers/TopMetal1 true Nets/* false Nets/Power true Nets/Ground true
  Blockages/Placement false
} {
  lappend options -display_option [list $control $visible]
}
save_image -width 1600 {*}$options $::env(REPORTS_DIR)/${stage}.png
