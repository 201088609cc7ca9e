set_thread_count $::env(THREADS)
foreach lib $::env(ECO_CONE_LIBS) {
  read_liberty $lib
}

# only the spare masters
set_dont_use *
unset_dont_use $::env(ECO_CONE_CELLS)

read_rtl -top eco_cone $::env(ECO_CONE_RTL)
synthesize -effort medium
report_cell_usage
write_netlist $::env(ECO_CONE_NETLIST)
