# Abstract LEF of the top from its final DEF, written as the hand-off writes it

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
write_abstract_lef -bloat_occupied_layers $::env(CHECK_LEF)
