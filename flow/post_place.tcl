# The scan enable is left free after placement, so that shift paths get hold repair at both corners. Its own
# setup paths belong to the shift mode, with a period of 10 ns, and are not repaired against the core clock.
proc free_scan_enable {} {
  global scan_enable
  unset_case_analysis [get_ports $scan_enable]
  set_false_path -setup -from [get_ports $scan_enable]
}
