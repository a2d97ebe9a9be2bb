# Layout picture

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
save_image -width 1200 $::env(PICTURE)
