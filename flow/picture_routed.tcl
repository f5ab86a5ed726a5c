foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# VIEW
# Signal layers over the cells; the supply layers on top would hide them.
save_image -width 1000 \
  -display_option {Layers/TopMetal1 false} -display_option {Layers/TopMetal2 false} \
  $::env(IMAGE_FILE)
