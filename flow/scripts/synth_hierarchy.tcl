# Yosys: hierarchy kept through synthesis, and the partitions' black boxes

# The front end names each instance's module MODULE$PATH, so match by prefix.
# rtu_bank_select stays whole for the late change to bank selection.
setattr -mod -set keep_hierarchy 1 rtu_box_tester$* rtu_bank_select$*

# A partition instance carries its RTL parameters, which its hardened view
# does not have, so they are dropped.
foreach module [env_var_or_empty SYNTH_BLACKBOXES] {
  set cells [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}
