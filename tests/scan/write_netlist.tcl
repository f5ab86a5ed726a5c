read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Bond pads have no simulation model and only touch the pad nets.
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] eq "bondpad_70x70" } {
    odb::dbInst_destroy $inst
  }
}
write_verilog $::env(NETLIST)
