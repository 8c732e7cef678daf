read_extracted $stage

# constraints on the extracted tree
# The port delays count from the register nearest the mean clock arrival, which
# the SDC picks as it is read. Read at load_design, before any extraction, it
# picked a register that put the port paths 0.1 ns off sign-off's. The
# parasitics are read again afterwards, since loads that the SDC sets reach
# the timer only through a new read.
read_sdc $func_sdc
foreach corner $corners {
  read_spef -corner $corner $build/${stage}_$corner.spef
}

# final timing
report_timing_summary
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow
report_checks -path_delay min -corner fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
